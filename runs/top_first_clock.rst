Top, first clock tree
=====================

Run: ``make top-clock`` at commit ``474970c`` on the placement of
``b8382d1``, with the tile views of the routed tile (159 ps of clock
latency inside the tile). The tree was saved before repair as
``3_cts.tree.odb``, and no repaired ``3_cts.odb`` exists.

The tree misses both limits:

================================= ================ =========
figure                            measured         limit
================================= ================ =========
insertion to top registers, SS    511 to 805 ps    595 ps
tile clock pins, SS               467 to 590 ps
skew, SS                          294 ps           100 ps
setup WNS before repair, SS       -417.6 ps
hold WNS before repair, FF        -156.5 ps
================================= ================ =========

The tree builder put four balancing buffers at the root of the register
tree, about 130 ps at FF, to match the tile pins plus the tiles' own
latency. Setup repair was stopped after ten minutes on ``rst_n`` into
``u_reset_sync`` (-418 ps). That miss is in the constraints: after the tree
the port's input delay counts from the mean clock arrival, while its
``set_max_delay -ignore_clock_latency`` drops the capture latency, so the
reset ports need a plain input delay. A scratch hold repair on the tree
inserted 7,515 buffers and left -6.3 ps at FF, on ``in_data`` into the input
stream's port registers, which the tree clocks about 180 ps after the mean.

The SRAM inputs still miss hold at FF by 17 to 114 ps. The SRAM must be
clocked ahead of its address and write registers, not after them as first
planned, and each SRAM's 74 registers sit on both halves of the tree while
its own leaf buffer is slow. The next tree needs the trunk of the plan (a
direct route from the corner pin to the spine centre on M6 and M7), the
SRAM registers grouped on the SRAM's leaf, and the reset ports' budgets
fixed.
