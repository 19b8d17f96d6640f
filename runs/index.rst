Runs
====

One row per run that decided something. Stage reached, worst setup slack
(WNS) and total negative slack (TNS) at SS, hold, global-route overflow,
router DRC count and standard-cell area. A dash means the stage was not
reached. Each record gives the commands, report lines and diagnosis.

================================ ===== ========== ======== ======== ==== ======== ==== ========= ===================
run                              level stage      WNS (ns) TNS (ns) hold overflow DRC  cell um2  record
================================ ===== ========== ======== ======== ==== ======== ==== ========= ===================
first synthesis, Q = 64          all   synthesis  --       --       --   --       --   see table q_choice.rst
first synthesis, Q = 32          all   synthesis  --       --       --   --       --   see table q_choice.rst
trial placement, Q = 64          rqs   placement  -0.317   -159.0   --   --       --   6,809     trial_placement_q64.rst
trial placement, Q = 64          xta   placement  -0.080   -1.9     --   --       --   --        trial_placement_q64.rst
trial placement, Q = 64          rbp   placement  -1.654   -1006    --   --       --   --        trial_placement_q64.rst
placement with scan, 940b14e     rqs   placement  -0.193   -19.2    --   --       --   5,735     placement_q32.rst
placement with scan, 940b14e     xta   placement  -0.075   -3.3     --   --       --   6,347     placement_q32.rst
placement with scan, b5b069a     rqs   placement  -0.049   -0.09    --   --       --   5,781     placement_q32.rst
placement with scan, b5b069a     xta   placement  -0.105   -2.37    --   --       --   6,407     placement_q32.rst
first mutant run, b5b069a        all   RTL        --       --       --   --       --   --        mutants_first.rst
================================ ===== ========== ======== ======== ==== ======== ==== ========= ===================

Hold is not judged before the clock trees are built, and no level has been
routed yet.
