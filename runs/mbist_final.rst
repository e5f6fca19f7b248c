MBIST through the TAP on the routed netlists
============================================

Run M1: ``make mbist-sim MBIST_VIEW=final`` at commit d87ea59, on the
routed netlists of both levels (``build/duddon_ldu/out/final.v``, the top's
routed database before its ECO, 6.4 MB, and ``build/ldu_link/out/final.v``,
the partition's, 3.6 MB), zero-delay, with our macro models. The TAP reads
IDCODE, starts March C- through MBIST_CTRL and polls MBIST_STAT::

    clean run: IDCODE 1dd01001, done 1 busy 0 fail 000000000000, done read at poll 2
               (one per 55 TCK), 2400 clk_core cycles after start (busy in 1), 3.89 us simulated
    fault run, link 5 macro 4 read bit 100 stuck at 0: fail 000400000000 (bit 34 expected)
    fault run, link 2 macro 1 read bit 37 stuck at 1:  fail 000000002000 (bit 13 expected)
    mbist-sim: PASS

All 48 macros pass March C-, and each forced read-data bit sets exactly its
own macro's fail bit. The poll interval (1,100 cycles) sets the resolution
of the measured length, not the test; the controller takes about 690 cycles.
The simulation has no delays, so MBIST timing rests on the mbist mode of
static timing.
