Run table
=== ======== ========== ================ ======== ======== ========== ======== === ================= ====================
run commit   level      stage reached    WNS (ps) TNS (ps) hold (ps)  overflow DRC cell area (um2)   record
=== ======== ========== ================ ======== ======== ========== ======== === ================= ====================
S1  1aa0c87  ldu_link   synthesis        --       --       --         --       --  7,549 (macros in) synth_skid_depth.rst
P1  ef60ab0+ ldu_link   placement        +185.5   0        +12.0      --       --  4,327             placement.rst
P2  31a4fdd  duddon_ldu placement        +33.6    0        +13.7      --       --  5,568             placement.rst
B1  32248b7  ldu_link   bench, mutants   --       --       --         --       --  --                verification.rst
B2  32248b7  duddon_ldu bench, mutants   --       --       --         --       --  --                verification.rst
R1  d87ea59  ldu_link   routed, sign-off -14.2    -14.6    -2.2 (FF)  0        0   4,643             route_link.rst
R2  63e7a2d  duddon_ldu routed           -19.8    -1,260.5 -24.8 (FF) 0        0   6,919             route_top.rst
M1  d87ea59  both       MBIST simulation --       --       --         --       --  --                mbist_final.rst
=== ======== ========== ================ ======== ======== ========== ======== === ================= ====================

P1's flow is that of ef60ab0 with the edits committed later with the back end.
R2's hold miss is in shift mode; its func hold at FF is +2.1 ps.
