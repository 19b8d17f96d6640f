Queue count from the first synthesis
====================================

The requirement lets the slice hold 32 to 128 queues and asks us to take the
value whose slice comes nearer its estimate of 20,000 cells. We synthesized
every level at both values with ``make synth`` and ``make synth Q=32``
(synth/synth.tcl, SS corner, scan-capable flops, the RTL's clock gates kept,
ABC over LVT, RVT and SLVT). Logic cells are standard cells less buffers and
ties, and the top counts its own cells with the partitions as black boxes.

===== ==== ======== ====== ========= ====== ===== ======== ========== =====
level Q    estimate logic  std cells flops  ICGs  cell um2 macro um2  SLVT%
===== ==== ======== ====== ========= ====== ===== ======== ========== =====
rqs   64   20000    47544  50947     8995   409   6704.9   5503.8     9.9
rqs   32   20000    37586  40095     7084   217   5228.6   5503.8     12.1
xta   64   19000    37026  38489     9384   103   5390.0   4273.2     10.6
xta   32   19000    36799  38232     9328   103   5350.2   4273.2     8.8
rbp   64   10000    13419  13973     4155   34    2057.0   0.0        7.4
rbp   32   10000    13600  14189     4133   34    2069.0   0.0        6.6
===== ==== ======== ====== ========= ====== ===== ======== ========== =====

The slice at Q = 32 is 17,586 cells over its estimate and at Q = 64 it is
27,544 over, so we set Q to 32. The ring depth is then 32 entries per queue,
and the 4,096 on-chip entries stay the same.

Both values leave the slice and XTA far above their estimates. Most of the
slice is the per-queue state in flops and the 1,024 ready and revoked flags,
with their read multiplexers, and XTA carries the 32-entry invalidation
intake and the tag records. The whole engine comes to about 200,700 logic
cells at Q = 32 against the requirement's 109,000. This stands as an open
item.
