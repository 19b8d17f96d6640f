Trial placement at Q = 64
=========================

The first netlists (Q = 64) were placed at every level with ideal clocks at
the SS corner, scan-capable flops, 5% OCV derates and the clock
uncertainties in. Figures from each level's ``reports/3_place.rpt``.

===== ============= ======= ======== ========= ============ ===========
level die (um)      util %  WNS (ns) TNS (ns)  reg2reg (ns) cells
===== ============= ======= ======== ========= ============ ===========
rqs   135.6 x 190.1 48.8    -0.317   -159.0    +0.039       51,030
xta   282 x 67      53.3    -0.080   -1.9      +0.063
rbp   292 x 482              -1.654   -1006     -1.563
===== ============= ======= ======== ========= ============ ===========

In the slice every failing path starts at an input. The worst come from
``core_rst_n``, which the placer buffered as one serial chain to about 9,000
flops, so the last queue registers see the reset after 1.27 ns::

    u_queue_state.g_queue[52].lap_q[10]$_DFF_P_/D   953.83 1270.90 -317.07 (VIOLATED)
    u_bank_channel.g_bank[1].u_bank.write_wait[1]/D  961.49 1243.35 -281.86 (VIOLATED)

The fix is in the RTL. The synchronized reset is registered at the partition
pin and fanned out through a register stage per unit. The fill inputs that
load the slot registers straight from the pins are the next worst paths.

At the top the figures are not meaningful yet. The partitions' timing views
were written before their clock trees were built, so each arc carries 1.8 to
3.3 ns of unbuilt clock. The top is judged again once the partitions have
their trees.

Images: ``rqs_q64_place.png`` (slice, banks on the west, pins on the east
spine edge in red) and ``rbp_q64_place.png`` (top, XTA at the north end).
