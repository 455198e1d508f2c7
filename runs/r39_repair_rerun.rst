Run r39: the RTL of run r38 with the changed routed repair
==========================================================

Run r39 lays out the RTL of run r38 (the three fault repairs of release 1.1) again, with the routed repair of commit a9c91b8 (``runs/r38_fault_repairs.rst`` gives the steps and why). Run r38's databases were lost when the machine was replaced. It is ``make gds NUM_CORES=12`` in a fresh clone of the repository at commit a9c91b8 with an empty ``build/``, at the thread count of run r38, so that every stage up to the routed repair can be compared with run r38's.

Stages
------

Running.
