Run table
=========

One row per run that decided something. Timing is at SS with 5% OCV and
30/8 ps uncertainty in the func mode unless noted (all four modes are in
the records). Placement rows use placement parasitics and ideal clocks.
"commit" is the commit whose RTL, constraints and flow the run used.

===== ============ ========== =============== ========= ======= ======= ========== ===== ============= ==========================
run   commit       level      stage reached   WNS (ps)  TNS     hold    overflow   DRC   area (um2)    record
===== ============ ========== =============== ========= ======= ======= ========== ===== ============= ==========================
S1    1aa0c87      ldu_link   synthesis       --        --      --      --         --    7,549 (7)     `synth_skid_depth.rst`
P1    ef60ab0+     ldu_link   placement       +185.5    0       +12.0   --         --    4,327 cells   `placement.rst`
P2    31a4fdd      duddon_ldu placement       +33.6     0       +13.7   --         --    5,568 cells   `placement.rst`
B1    32248b7      ldu_link   bench, mutants  --        --      --      --         --    --            `verification.rst`
B2    32248b7      duddon_ldu bench, mutants  --        --      --      --         --    --            `verification.rst`
R1    d87ea59      ldu_link   routed, signoff -14.2     -0.015  -2.2 FF 0          0     4,643 cells   `route_link.rst`
M1    d87ea59      both       MBIST sim       --        --      --      --         --    --            `mbist_final.rst`
===== ============ ========== =============== ========= ======= ======= ========== ===== ============= ==========================
