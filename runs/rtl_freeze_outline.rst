Outline at RTL freeze
=====================

The RTL is frozen at commit 3d7e0e2. The outline below is the one that run r05 placed with that RTL, read by ``scripts/check_floorplan.tcl`` on the placed database (``3_place.odb``)::

    utilization 53.7%: cells 11527, taps 181, macros 3745 over a core of 28776 um2
    die 152.550 x 198.450 um, aspect 1.3009

================================== ======================
Item                               At freeze (r05, placed)
================================== ======================
die width                          152.55 um
die height                         198.45 um
die area                           30,273.5 um2
aspect (height over width)         1.3009
core area                          28,775.9 um2
standard cells (without taps)      11,527 um2
tap cells                          181 um2
macros (14)                        3,745 um2
utilization with taps and macros   53.7%
================================== ======================

Utilization counts cells, taps and macros over the core. The tree and the hold repair add to the cell area after placement. On the r05 tree database the same count reads 58.6%, with 9,946 hold buffers and the clock buffers included, and the routed figure is in the run table.

Coverage on the frozen RTL, from signoff's coverage check on the eight bench runs: 99.7% of lines and 98.3% of branches.
