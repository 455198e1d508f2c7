Release 1.1: run r35
====================

Release 1.1 is the RTL of commit 906e9c6 (run r31's walk-preparation redesign with the overwrite hold and two area reductions) laid out by run r34's flow to detailed routing and run r35's routed repair (flow of commit 5fc512f). Release 1.0 is run r24 (``runs/r24_clean_checkout.rst``), on the frozen RTL of commit e7ca4fd.

Runs
----

1. ``signoff run signoff/inconnu_fm.toml -D work=/work/r34/build/orfs --record -j 8 --out build/signoff/r35`` from the repository at commit 5fc512f on run r35's final database: ``SIGNOFF PASS inconnu_fm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, 69 minutes. It wrote the 23 figures of ``runs/signoff.csv`` (commit cdb79b2).
2. ``signoff run signoff/inconnu_fm.toml -D work=/work/r34/build/orfs --release -j 8 --out build/signoff/release`` from the repository at commit cdb79b2 on the same database, 29 minutes:

::

    PASS  drc          3 of 3 items passed, 1680 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS inconnu_fm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty, so nothing is open on the command's list, and the project's own checks (``make own-checks``) pass on the same database. The figures are in ``runs/r35_clock_sink_clone.rst`` and the README.

What the release does not rest on
---------------------------------

- The database was built by ``make gds NUM_CORES=8`` in a clone of the repository: synthesis to detailed routing in run r34 (flow of commit 5db9a80, whose stage scripts up to detailed routing are those of commit 5fc512f), then the routed repair, fill, finish and GDS again at commit 5fc512f. A ``make signoff`` from an empty ``build/``, as the release procedure of 1.0 had it, was not run for this release; it takes about seven hours at eight threads.
- As the command's notes say: the kit's extra DRC rules and density are not checked for a design of this size; the SRAMs are black boxes in LVS; the gate-level comparison and the equivalence check hold ``scan_en`` and ``test_mode`` at 0; power activity comes from a simulation without cell delays.
- The open rows of the README (estimate against routed timing, the tree stage's run time, rebuffer chains at the global-route repair, the clock nets' global-route detours, the repair of run r30) are weaknesses of the flow, not misses of the block.

Hand-off views
--------------

``make views`` (into ``build/views``, not committed) and ``make power`` (into ``build/power``) were built from the same database: every timing model within 20 ps of flat timing, power at full load 51.03 mW of standard cells and 24.59 mW of SRAMs (an estimate), quarter load 38.8%, idle 7.3%.
