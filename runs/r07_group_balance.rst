Run r07: group balance in the tree
==================================

Run r07 is r06 (``runs/r06_spread_and_stitch.rst``) with the group-balance step of commit 56bccb0 in the tree stage, on the frozen RTL, at 8 threads. It was started at the end of the session and had reached the end of its tree stage when this record was written.

The balance step in the flow's log::

    cts_balance: u_core_groups as built, group means 541.3 547.7 546.0 516.0
    cts_balance: u_core_groups round 0, group means 502.6 509.3 506.4 502.9
    cts_balance: u_fabric_groups as built, group means 448.1 443.8 439.6 440.3

The four core_clk group means end 6.7 ps apart (r06: 31.6 ps), and fabric_clk, 8.6 ps apart as built, was left alone. After the tree and its repair the flow reads::

    worst slack max 0.40       worst slack min 8.71

The repair's hold pass inserted 4,985 buffers, against 2,819 in the same pass of r06. Why the balanced tree needs more was not read.

Not reached in this record: global and detailed route of r07, and the own clock report on its database.
