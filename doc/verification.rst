Verification
============

The testbench ``tb/inconnu_fm_tb.sv`` drives the hit, cluster and trigger-primitive streams into the block and compares every match-stream word with the reference model ``model/fm_model.sv``. The model reads the hit and cluster words in the order in which the block took them and gives the records and read responses bit for bit. It keeps times unwrapped, so its own comparisons never alias. A record with the overflow flag is compared in its identifier and flags only.

The bench changes inputs and samples outputs at the falling clock edge. In every cycle it checks that ``tp_out`` equals ``tp_in`` of two cycles earlier, with the data held while not valid, and that every ready and valid output is low while ``rst_n`` is low. Builder settings and counter reads are sent only on a quiet hit stream, and hits resume after the response to a read that follows the write.

You select a run with ``+test=NAME`` (and ``+seed=N``). Sign-off adds ``+period_ns``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason, and ``+trace`` prints every word taken and every match word. ``make bench`` runs all twelve through ``signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Full load, a hit, a scored pair and a bus word every cycle. Prints ``pairs_per_kcycle`` (pairs in records times 1000 over the cycles from the first cluster taken to the last record), ``channel_slices`` and the load window for power.
   * - ``quarter``
     - The same traffic at one word in four on each stream. Prints the load window.
   * - ``idle``
     - 3,000 cycles of clock only, in which nothing may leave, then a short burst. Prints the idle window.
   * - ``config``
     - Every register and penalty entry written and read back, field masking, read-only and unmapped addresses, visibility words, counters on a quiet hit stream, a flash counted below the horizon, and reset values after a reset.
   * - ``stalls +seed=N``
     - Random settings and traffic with late and out-of-order clusters, old and reserved hit words, configuration packets mid-stream, random valid gaps and ``match_ready``, and ``match_ready`` held low for 2,500 cycles.
   * - ``reset``
     - Reset in mid-traffic with records waiting. Traffic restarts at 0xC00000 with a word on every input at the third edge after ``rst_n`` rises (the bus word is taken there, the stream words at the fourth edge), and bus words before it are dropped. A cluster after another reset finds no earlier flash, and a full ring from tail slot 1 walks all 64 slots.
   * - ``limits``
     - Accumulator saturation, log2 of 0, 1, 2 to 7 and 65535, charge thresholds at both ends, expected-charge clamps with positive and negative gain, deviation-index clamps, band edges, count thresholds 0 and 31, sum 992 and count 32, the drift-bin clamp, choice by count and by age, and 64 pairs in one window.
   * - ``windows``
     - Empty, single-flash and reversed windows, and more than 64 flashes in one span. The cluster that forces the overwrite and a later one reaching back are flagged, with the exact ``overflow_count``, and records are exact again afterwards.
   * - ``order``
     - Late clusters at the exact boundary, out-of-order clusters within the allowance, equal timestamps, a late record behind four waiting records, ``drift_max`` raised after retirement, and settings packets taken into the input buffer while an earlier cluster waits.
   * - ``wrap``
     - Traffic across 2^24, a quiet gap of one full wrap, each stream held at a lead of 2^21 while the other lags (at most two further words taken), and the hit stream at a lead of exactly 2^21 over ten cluster times.
   * - ``bus``
     - Single words between one and six idle cycles, bursts, walking ones, and random data on idle cycles.

The mutant draw of ``signoff`` at commit 93f4380 catches 26 of 30 mutants over all modules and 18 of 20 in control logic. Of the survivors, three were judged by reading the RTL to change no output (a retirement mark of an empty slot, a comparator register that is always reloaded before use, and the selector's scored flag in the cycle after a last pair). A carry of the builder's 2^21 lead compare still survives without a test, and two control survivors (the horizon hold while a cluster is in the queue's insert stage, and a term of the builder's close decision) were not attempted. The bench does not exercise ``test_mode`` or ``scan_en``, which the scan shift simulation must cover.
