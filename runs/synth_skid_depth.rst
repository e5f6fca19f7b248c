First synthesis of the partition and the TX skid depth
======================================================

Run S1, at commit 1aa0c87 (RTL otherwise unchanged), ``make synth-link`` with
``TX_SKID_DEPTH`` set to 4, 7 and 8 in ``rtl/ldu_link.sv``. Synthesis at SS
with LVT, RVT and SLVT, before scan insertion and placement.

The specification plans about 24,000 cells a partition and lets the TX skid
depth move between 3 and 8 to come nearest it, with no effect on throughput.
Each skid entry costs about 760 cells (256 flops, their share of the head mux
and one clock gate).

=============== ============ ================ ======= ============== =========
depth           std cells    without buffers  flops   area with      SLVT
                                                      macros (um2)
=============== ============ ================ ======= ============== =========
4 (planned)     21,647       20,265           4,682   7,184.5        15.9%
7 (chosen)      23,928       22,346           5,452   7,549.4        14.1%
8               25,233       23,413           5,709   7,679.4        23.9%
=============== ============ ================ ======= ============== =========

Depth 7 comes within 72 cells of the planned 24,000, so ``TX_SKID_DEPTH`` is
7. The synthesis report lines (``build/ldu_link/out/synth_cells.txt``) are::

    standard cells     23928
    without buffers    22346
    buffers            1582
    flops and latches  5452
    LVT / RVT / SLVT   6125 / 14429 / 3374 (SLVT 14.1%)
    fakeram7_64x256    2
    fakeregfile_64x64  4
    area (um2)         7549.4 with macros

The top's own logic at its first synthesis is recorded in the run table.
