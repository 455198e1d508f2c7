Interface
=========

Inconnu-FM has one clock, ``clk``, and every port is sampled or driven on its rising edge. Three streams use valid/ready handshakes: a word moves when valid and ready are both high at a rising edge. The trigger-primitive bus has a valid and no ready. Every ready and valid output comes straight from a register, and every input except ``match_ready`` goes into a register before any decision is made on it. ``match_ready`` steers only the match output register and its valid, as usual for a registered valid, so no output depends combinationally on an input. The queue behind that register and the record credits count a registered copy of each transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - the only clock, 137.5 MHz (7.272 ns) in functional mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, asserted low, may change at any time, sampled by a two-stage synchronizer
   * - ``test_mode``
     - in
     - 1
     - west
     - 0 in functional mode, 1 in scan shift and capture (bypasses the reset synchronizer)
   * - ``scan_en``
     - in
     - 1
     - west
     - 1 shifts the eight scan chains, also enables every clock gate
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs (low in the RTL, connected by scan insertion)
   * - ``hit_valid``, ``hit_data``
     - in
     - 1, 64
     - west
     - hit stream: photosensor hits and time markers
   * - ``hit_ready``
     - out
     - 1
     - west
     - hit stream ready
   * - ``clu_valid``, ``clu_data``
     - in
     - 1, 64
     - south
     - cluster stream: clusters, time markers and configuration packets
   * - ``clu_ready``
     - out
     - 1
     - south
     - cluster stream ready
   * - ``match_valid``, ``match_data``
     - out
     - 1, 64
     - north
     - match stream: match records and configuration read responses
   * - ``match_ready``
     - in
     - 1
     - north
     - match stream ready
   * - ``tp_in_valid``, ``tp_in_data``
     - in
     - 1, 256
     - south
     - trigger-primitive bus from the clustering block
   * - ``tp_out_valid``, ``tp_out_data``
     - out
     - 1, 256
     - north
     - trigger-primitive bus to the trigger-decision block

Time
----

Timestamps are 24-bit tick counts that wrap. All time comparisons are made modulo 2^24. Time *a* is before time *b* (written a < b below) when (b - a) mod 2^24 lies in [1, 2^23). The later of two times is their maximum in this sense. The rules below hold only while every two times that are compared differ by less than 2^23, which the stream rules and the holds below guarantee.

Each stream has its own time. The hit-stream time is the latest timestamp accepted on the hit stream, and the cluster time is the latest timestamp accepted on the cluster stream. Both are unknown after reset, and the first timed word on a stream loads its time. No decision (late, walk, retirement, stream lead) uses a time that is still unknown. Until both stream times are known, every timed word on either stream must lie within 2^21 ticks of the first timed word after the reset.

Each stream must carry a timed word at least every 2^22 ticks, so that a retired flash can never alias into a later window. A window closes only when a later word arrives, so the sender must follow the last hit of a burst with a marker at least W ticks later.

The block holds a stream that runs too far ahead. The horizon base is the acceptance time of the oldest cluster that has not finished its walk, or the cluster time when there is none. A stream takes no further hit, cluster or marker while its time leads the other stream's time, or the horizon base, by 2^21 ticks or more. The hit stream waits for the horizon base only once it also leads that cluster's window end by 2^21 ticks, so the word that a cluster waits for is never held. While ``match_ready`` is low, both streams therefore stop about 2^21 ticks past a cluster that waits for a credit, however long the stall lasts.

Hit stream
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Hit (kind 0)
     - Marker (kind 1)
   * - 63:62
     - 0
     - 1
   * - 47:24
     - timestamp
     - timestamp
   * - 20:16
     - channel (0 to 31)
     -
   * - 15:0
     - charge (unsigned)
     -

Other bits are ignored. Kinds 2 and 3 are reserved: they are accepted and have no effect. A hit or marker whose timestamp is before the hit-stream time is accepted and discarded, so the hit stream must carry non-decreasing timestamps. A marker at time T states that no later word on the stream has a timestamp before T.

Cluster stream
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Cluster (kind 0)
     - Marker (kind 1)
     - Configuration write (kind 2)
     - Configuration read (kind 3)
   * - 63:62
     - 0
     - 1
     - 2
     - 3
   * - 55:44
     -
     -
     - address
     - address
   * - 47:24
     - timestamp
     - timestamp
     -
     -
   * - 23:16
     - cluster identifier
     -
     -
     -
   * - 14:8
     - log2 charge (4.3)
     -
     -
     -
   * - 5:3
     - voxel y bin
     -
     -
     -
   * - 2:0
     - voxel z bin
     -
     -
     -
   * - 31:0
     -
     -
     - data
     -

Other bits are ignored. Clusters may arrive out of timestamp order by up to the disorder allowance. A marker at time T moves the cluster time to T if T is later.

Match stream
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Match record (kind 0)
     - Read response (kind 3)
   * - 63:62
     - 0
     - 3
   * - 61
     - no flash in the window
     -
   * - 60
     - late
     -
   * - 59
     - overflow
     -
   * - 58:52
     - pairs scored (0 to 64)
     -
   * - 55:44
     -
     - address
   * - 51:44
     - cluster identifier
     -
   * - 43:34
     - penalty sum of the chosen flash
     -
   * - 33:28
     - channel count of the chosen flash
     -
   * - 24
     - saturation flag of the chosen flash
     -
   * - 23:0
     - timestamp of the chosen flash
     -
   * - 31:0
     -
     - data

Bits not listed are 0. A record that scored no pair (late, or no flash in the window) has a sum of 1023, a count of 0, a saturation flag of 0 and a timestamp of 0. A late record has the late flag set, the other two flags clear and no walk. Records leave in the order in which their clusters were accepted, late ones included. Read responses leave in the order of their packets, and a response never passes a record of a cluster accepted before its packet.

Trigger-primitive bus
---------------------

``tp_out_valid`` equals ``tp_in_valid`` delayed by exactly two cycles, and when it is high ``tp_out_data`` equals ``tp_in_data`` of the same cycle two cycles earlier. While ``tp_out_valid`` is low, ``tp_out_data`` holds the last word that was valid, or a word that a reset dropped. It has no reset, so it is undefined after power-up until the first word leaves. The bus is independent of the matcher.

Configuration registers
-----------------------

The configuration is written and read by packets on the cluster stream. Addresses are 12 bits. A write to a read-only or unmapped address is ignored, and a read of an unmapped address returns 0. Bits beyond a field read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Meaning
   * - 0x000
     - ``window_ticks``
     - 15:0
     - 16
     - length W of a flash window in ticks
   * - 0x001
     - ``charge_threshold``
     - 20:0
     - 64
     - least total charge of an emitted flash
   * - 0x002
     - ``drift_min``
     - 19:0
     - 0
     - least cluster-to-flash time difference
   * - 0x003
     - ``drift_max``
     - 19:0
     - 1023
     - largest cluster-to-flash time difference
   * - 0x004
     - ``allowance``
     - 19:0
     - 256
     - disorder allowance of the cluster stream
   * - 0x005
     - ``scoring``
     - 3:0
     - 8
     - ``drift_shift``, width of a drift bin as a power of two
   * -
     -
     - 5:4
     - 2
     - ``deviation_shift``, width of a deviation bin as a power of two
   * -
     -
     - 12:8
     - 8
     - ``count_threshold``, a channel is counted when its penalty is below it
   * -
     -
     - 23:16
     - 0
     - ``gain``, signed offset of the expected charge (4.3)
   * - 0x006
     - ``band_edges``
     - 6:0
     - 24
     - first band edge (4.3)
   * -
     -
     - 14:8
     - 48
     - second band edge
   * -
     -
     - 22:16
     - 72
     - third band edge
   * - 0x008
     - ``overflow_count``
     - 15:0
     - 0
     - forced overwrites, saturating, read only
   * - 0x009
     - ``flash_count``
     - 15:0
     - 0
     - flashes at or above the threshold, also those dropped before the horizon, wrapping, read only
   * - 0x100 to 0x13F
     - ``penalty``
     - 4:0
     - see below
     - penalty table entry, index band x 16 + deviation index
   * - 0x800 to 0xFFF
     - visibility
     - 31:0
     - undefined
     - half a visibility bank row (see below)

The penalty table resets to min(31, 4 x \|d - 8\|) for deviation index d in every band. A visibility address is 0x800 + voxel x 8 + bank x 2 + half. Bank k holds channels 8k to 8k+7 of the voxel, channel 8k+i in byte i. Half 0 covers bytes 0 to 3 and half 1 bytes 4 to 7, each channel's byte at bits 8i+7:8i of the 32-bit word (less 32 for half 1). The voxel index is y x 32 + z x 4 + drift bin.

Builder settings (``window_ticks``, ``charge_threshold``) must change only while the hit stream is quiet and every window has closed, because the two input streams are not ordered with each other. A window that has closed but whose flash has not yet been written or dropped can be judged by the old or the new ``charge_threshold``. Resume hits only after the response to a read that follows the write, because that response shows that the write has taken effect. The visibility table holds undefined values after power-up and after every reset. Every voxel that a cluster can address (its y and z bins with all four drift bins) must be written before the cluster is sent. ``flash_count`` counts a flash when it is written or dropped, at most 41 cycles after the handshake of the word that closed its window, plus any cycles that word waits in the input buffer, or later while it waits for a slot in a full store. ``overflow_count`` counts a forced overwrite at the same edge as ``flash_count`` counts the flash written. The cluster stream decides when a full store frees a slot or permits an overwrite, however long the hit stream has been quiet.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration packet and clusters accepted before it
     - The packet takes effect only when every record of an earlier cluster and the response to every earlier read have left the match port, and the words behind it wait. Because each input is buffered, the packet's own handshake can come up to two words before it takes effect. To know that a write has taken effect, follow it with a read and wait for the response.
   * - Configuration read and match records
     - The response enters the match stream after the last earlier record and ahead of every later one.
   * - Visibility access and a walk
     - Never meet, because a configuration packet waits for every walk to end.
   * - Flash write and a walk
     - Both use the flash banks. The walk issues a pair at most every second cycle, and a write in the cycle between two pairs costs it nothing. A write in a cycle where a pair could issue takes that cycle, and the pair issues one cycle later. Scores do not change.
   * - Flash write and a full store
     - The builder waits for a slot to be retired, and holds ``hit_ready`` low once both accumulator banks are busy. If the oldest queued cluster at the same time waits for the builder with no walk in progress, the oldest flash is overwritten instead (see forced overwrite).
   * - Two clusters with the same timestamp
     - Served in the order of acceptance.
   * - Hit stream far ahead of the cluster stream, or the reverse
     - A stream whose time leads the other's, or the horizon base (see Time), by 2^21 ticks or more takes no further hit, cluster or marker until the other catches up or the oldest cluster finishes its walk, and its ready falls once the two-word input buffer is full. Reserved words and configuration packets are not held by this rule. The hit stream also waits while a word would lead the oldest flash still being built by 2^21 ticks or more, until that flash is written or dropped. Neither rule changes any record.
   * - Reset in mid-transfer
     - Every ready and valid output goes low at the third rising edge after ``rst_n`` falls and stays low until the reset ends. Words held inside the block are lost, queued clusters get no record, and the trigger-primitive stages are emptied.

Forced overwrite
----------------

When the store holds 64 kept flashes, a new flash is ready to be written, no walk is in progress and the oldest queued cluster waits only for the builder, the oldest flash is overwritten. ``overflow_count`` increments and the block keeps the timestamp of the newest overwritten flash until the horizon passes it. Every cluster whose effective window start is at or before that timestamp gets the overflow flag, including clusters accepted later. Which flashes such a cluster scores depends on cycle timing. A record without the overflow flag never depends on it. An overwrite needs more than 64 flashes between the horizon and the builder time, which normally means more than 64 flashes inside one span of ``drift_max`` - ``drift_min`` plus the allowance. A cluster far ahead of the cluster time widens that span by its lead.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk`` by a two-stage synchronizer, so it may change at any point of the cycle and every output still changes only at a rising edge. It must be low at three rising edges in a row. An edge close to a change of ``rst_n`` may see either value, so each edge count below can come one edge later.

At the third rising edge after ``rst_n`` falls, ``hit_ready``, ``clu_ready``, ``match_valid`` and ``tp_out_valid`` go low, and the reset of the block begins just after that edge. A transfer at one of the first three edges completes at the port, but the block loses its word in the reset. ``match_data`` and ``tp_out_data`` have no reset, and at the third edge they can take a word that the reset drops. The four ready and valid outputs stay low until the reset ends. After power-up these four outputs are undefined until the third rising edge with ``rst_n`` low. The reset clears every valid bit, the stream times and their known bits, the horizon, the queue, the credits, the ring pointers and the counters, and sets every configuration register and the penalty table to its reset value. The flash store's SRAM rows stay as they were but no longer count, because only the index's valid bits say which slots hold flashes. The visibility table is undefined after reset. The reset ends at the second rising edge after ``rst_n`` rises, when the synchronizer releases it. The trigger-primitive bus takes words from the third rising edge, and a bus word offered from the second rising edge after ``rst_n`` falls up to that edge is dropped. ``hit_ready`` and ``clu_ready`` come from registers and rise at the third edge, so the fourth rising edge is the first that takes a hit or cluster word. A word offered earlier waits for it and is then handled like any other.
