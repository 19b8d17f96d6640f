Placement at Q = 32 with scan flops
===================================

Commit 940b14e, placed in a clean checkout by ``make ci`` (``place-partitions``),
SS corner, ideal clocks, scan flops swapped in at floorplan and chains
stitched after global placement, 5% OCV derates and the clock uncertainties
in. The flow times ``scan_en`` freely, so the scan enable tree is repaired and
bounded by the shift-mode budget. Figures from each level's
``reports/3_place.rpt``.

===== ============== ======= ======== ======== ============ ======
level die (um)       util %  WNS (ns) TNS (ns) reg2reg (ns) cells
===== ============== ======= ======== ======== ============ ======
rqs   124.0 x 190.1  48.7    -0.193   -19.2    +0.034       38,519
xta   258.0 x 79.9   52.7    -0.075   -3.3     +0.056       41,307
===== ============== ======= ======== ======== ============ ======

Against the trial at Q = 64 the slice lost its reset paths, because the
reset is now registered at the pin and fanned out through a stage per unit,
queue and bank (WNS -0.317 ns before). The slice is narrower than the 114 x
190 um of the plan would allow only at a higher utilization, since the scan
flops add about 520 um2 of cells.

Every failing path still starts at an input pin. In the slice it is the slot
load, with five levels of logic behind ``fill_inv`` in the 200 ps that the
budget leaves inside the slice::

    u_slots.g_slot[1].older[6]/D   941.18 1134.39 -193.21 (VIOLATED)
    slot_valid[1]/D                941.56 1131.79 -190.23 (VIOLATED)

In XTA the refill request fields are not registered at the pins::

    u_fetch.refill_in[16]/D        946.16 1021.59  -75.43 (VIOLATED)

Both are being fixed in the RTL: the slot registers keep loading straight
from the pins with the load enable alone in front of them, and XTA registers
the refill inputs. The top placed at -0.076 ns in a separate run on the same
netlists (output paths to ``cons_pay_rsp_data``), not repeated here.

Pictures: ``rqs_q32_place.png`` and ``xta_q32_place.png``.

Second placement, commit b5b069a
--------------------------------

The slot registers now load with only their load enable in front of them,
``inv_done`` has an output flop of its own, and XTA registers its refill,
descriptor, completion and invalidation inputs. Placed again in a clean
checkout by ``make ci``.

===== ============== ======= ======== ======== ============ ======
level die (um)       util %  WNS (ns) TNS (ns) reg2reg (ns) cells
===== ============== ======= ======== ======== ============ ======
rqs   124.0 x 190.1  48.9    -0.049   -0.09    +0.054       38,957
xta   258.0 x 79.9   53.0    -0.105   -2.37    +0.014       41,418
===== ============== ======= ======== ======== ============ ======

The slice is now within 50 ps (outputs ``fill_credit`` and ``inv_done``, whose
flops are not yet kept at the pin edge). The slot paths pass with +93 ps. In
XTA the worst paths have moved to the fill credit counters, fed from the
16 ``fill_credit`` pins through the credit update::

    credits[3]/D    947.85 1053.02 -105.17 (VIOLATED)
    credits[13]/D   945.78 1050.70 -104.91 (VIOLATED)

The next fix registers each credit pulse at its pin before the counter
update. The pictures above are from this run.
