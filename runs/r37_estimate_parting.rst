Run r37: where the global-route estimate parts from the routed timing
=====================================================================

Run r37 builds nothing. It measures, on run r34's databases, where the global-route estimate that the repair at global route acts on parts from the extracted timing of the detailed route, and adds that measurement to ``make correlation``. The databases are run r34's ``5_1_grt.odb`` and ``5_2_route_unrepaired.odb`` (the detailed route before its repair, the one that run r35 repairs), copied into a work folder of their own. The flow, the RTL and the sign-off results are unchanged.

What ``make correlation`` compared before
-----------------------------------------

The target times the 100 worst slow-corner setup endpoints of the routed database with its extraction, then the same endpoints with the estimate, and compares each endpoint's worst slack on both (run r35's record)::

    correlation: routed from -0.5299 ns, estimated from -0.5423 ns
    correlation: mean of routed less estimated 0.170 ns
    correlation: mean magnitude 0.177 ns
    correlation: beyond 0.15 ns 59 of 100

The worst routed path is predicted within 0.012 ns, and no endpoint is more than 0.10 ns worse routed than estimated. The 59 endpoints beyond 0.15 ns are better routed than estimated: 42 are ``u_flash_builder.issue_pick`` bits, 15 ``open_touched`` bits and 14 clock-gate enables.

Each row of ``endpoints.tsv`` also gives the routed worst path timed again with the estimate. On that same path the two part by 0.055 ns on average, and 9 of the 100 endpoints by more than 0.15 ns. The endpoints part by more because the estimate's own worst path to an endpoint is often another path: for ``issue_pick[59]`` the routed worst path starts at ``head_word[28]`` (0.457 ns routed), while the estimate's worst (0.201 ns) starts at ``decide_time[1]``, a register whose clock arrives about 0.9 ns later, and goes through another cone of logic.

The estimate's own worst paths
------------------------------

A third step of ``make correlation`` (``CORRELATION_STEP=cross``, added in this run) takes the estimate's own worst path to each of the 100 endpoints, which the estimate step now writes to ``estimate_endpoints.tsv``, and times the same pins and edges on the routed database with its extraction. These are the paths that the repair at global route sees as worst. From the run on run r34's databases (``make correlation WORK_HOME=... CORRELATION_DIR=...``, 4 threads, 11 minutes)::

    correlation: the estimate's own worst path to each endpoint, timed on the routed database
    correlation: mean of routed less estimated 0.268 ns
    correlation: mean magnitude 0.275 ns
    correlation: beyond 0.15 ns 79 of 100
    correlation: routed later on average: launch -0.066 ns, capture -0.070 ns, data -0.275 ns

The clocks part by a few hundredths, and launch and capture alike (-0.066 and -0.070 ns), so they nearly cancel. The parting is in the data path: the estimate reads these paths 0.275 ns slower than the routed database on average. The largest are clock-gate enables in the flash builder (``u_head_gate`` 0.459 ns, ``u_open_gate`` 0.446 ns).

Stage by stage on ``issue_pick[59]``'s estimated worst path (read from ``report_checks`` of that path on both databases by a one-off script that was not kept): of 0.378 ns, 0.35 ns comes from the first 22 cells, small logic cells (``nand2_1``, ``o21ai_1``, ``a22oi_1``) each 0.01 to 0.05 ns slower in the estimate, with wires and the large buffers at the end within 0.01 ns.

The nets by length
------------------

The estimate step now also sorts the nets of the routed worst paths by their routed length and gives the mean length and the capacitance that the timing reads on each database (``nets_by_length.txt``)::

    routed um     nets      routed um    estimate um      routed fF    estimate fF  ratio
    0-10            98            5.8           12.6           1.14           2.62   2.29
    10-25           84           15.1           27.6           3.21           4.59   1.43
    25-50           57           37.9           58.4           8.20           9.09   1.11
    50-100          69           70.8           93.8          14.93          15.60   1.04
    100-300         93          160.3          191.5          32.71          32.83   1.00
    300-100000      43          627.5          694.0         130.42         126.96   0.97

Nets over 50 um read within 4% of their extracted capacitance, as the layer values fitted in run r17 intend (``flow/via_rc.tcl``). Nets under 10 um read 2.3 times theirs, and nets of 10 to 25 um 1.4 times: the estimate's length of a short net is 7 to 12 um longer than its routed length. The global-route grid of the database is 7.2 um square (289 by 181 gcells, read with ``openroad -python`` from the database's gcell grid), so a net whose pins lie in two neighbouring gcells reads about one gcell or more of wire, however close its pins are. A logic cone of 20 to 30 small cells on such nets reads 0.2 to 0.4 ns slow.

What it means for closure, and what can be done
-----------------------------------------------

The estimate is pessimistic where the repair at global route acts, not optimistic: it over-repairs (cells and power spent on paths that would have met) but does not hide routed misses, and the worst routed path was predicted within 0.012 ns. The target of the closure work, global-route slack within about 0.15 ns of routed slack on the worst 100 paths, is not met, and it stays open in the README with these figures.

Remedies, none of them run yet:

- A single capacitance scale cannot fit both ends: nets over 100 um are within 3% and nets under 10 um are at 2.3 times.
- A finer global-route grid would shorten the added length. The router of this flow has no command for its gcell size (its commands list none), so that needs a grid set on the database before global routing, not yet tried.
- The repair at global route could be given a setup margin that stands for the measured pessimism (about 0.27 ns on its own worst paths), so that it stops short of over-repairing; that trades against the routed repair, which must then fix what is left.
