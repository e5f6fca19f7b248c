Trial T17: static IR of the top on one 50 um bump array
=======================================================

The requirements ask for bumps at a 50 um pitch. Release 1.1's bump script
placed VDD at (25 + 50 i, 25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j)
um, two interleaved 50 um arrays with bumps of the two rails 35.4 um apart
(75 + 70 bumps, one per 1,381 um2). The script now places one array at
(25 + 50 i, 25 + 50 j) um with VDD where i + j is even and VSS where it is
odd, 38 + 37 bumps, each a 16 um pad fed at three points on every M9 strap
of its net under it. The old script gives the committed table of Release
1.1 from the same floorplan line for line, so the new table in
``signoff/duddon_ldu.toml`` comes from the floorplan that sign-off reads.

Sign-off measures static IR on the final database only, so before the
top is laid out again we estimated it with OpenROAD's drop analysis on the
top's floorplan (full grid, the eight partition abstracts each drawing
62.1 mW at 0.7 V, the top's own 26.1 mW spread over its 7,742 well taps,
523 mW in all, M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3
kohm/um), once with each table of feed points. The old table calibrates
the estimate against Release 1.1's sign-off figure (R26: 1.37% VDD, 1.27%
VSS)::

    run       M8 and M9 straps, each rail every pitch   net  drop mV  raw %  new/old  scaled %
    old bumps 1.8 um, 0.7 apart, 5.0 um                 VDD    9.29   1.33   1.000     1.37
    old bumps same                                      VSS    8.83   1.26   1.000     1.27
    new bumps same                                      VDD   11.35   1.62   1.222     1.67
    new bumps same                                      VSS   11.61   1.66   1.314     1.67
    new bumps 2.0 um, 0.5 apart, 5.0 um                 VDD   10.79   1.54   1.161     1.59
    new bumps 1.5 um, 1.0 apart, 5.0 um                 VDD   12.75   1.82   1.373     1.88
    new bumps 2.0 um, 1.0 apart, 6.0 um                 VDD   12.13   1.73   1.305     1.79
    new bumps M8, V8 and M9 at 1/100 resistance         VDD    6.18   0.88   0.666     0.91

The worst drop is at a partition's supply pins in every run. About 55% of
it lies below the mesh (V7, the M7 straps and the M6 to M7 vias into the
partitions) and 45% in the mesh between bumps, which is the part that the
new array adds to. With the grid as built the estimate is 1.67% on each
rail against the top's 1.8% share, so the grid stays as it is. Links 2 and
5 drop 3 to 4 mV less than the others; the partitions stand 84.672 um
apart, not a whole number of 5.4 um M7 pitches, which may explain it, and
was not followed up.

The flow's KLayout deck, run on a test layout of 30 um strap pairs, flags
M8.S.8 and M9.S.8 (1.0 um spacing for edges over 1 um) for the straps as
built and for 2.0 / 0.5 and 1.6 / 0.9, and passes 1.5 / 1.0. Sign-off counts
these rules as stock markers, so they do not fail it. The deck was not run
on the top itself in this trial.

The figure that counts is sign-off's on the new top (run R28).
