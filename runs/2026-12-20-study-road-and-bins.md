# Physics study: road and exact bins

The physics study (`make -C model study`, 200,000 tracks, seed 20261,
200 kHz per tube) decided two changes of the matching and binning rules.

## Regions above 16 hits

The first generator regions are bands of tube columns across all six layers,
wide enough for the steepest tracks. At 200 kHz per tube and an 850 ns window,
15.0% of regions held more than 16 matched hits and got no fit (39% in the
steepest slope class). The study had left those tracks out of its agreement
figure.

    Regions at 200 kHz per tube, D 26
    above 16 matched hits                           0.15041
    3                           44514    0.99953    0.38689

We added a road that follows the pretrigger slope (|y − m̄ z − y_ref| ≤ R,
R = 4000 LU = 60 mm) in the engine after calibration, and the study now
counts every track of six or more hits, scoring an overflow as a failure.

    above 16 matched hits in the road               0.00534
    same hits and intercept within 30 um            0.97732  target 0.98
    FAIL   agreement 0.97732 below target 0.98

## Bin edges

The engine binned b in LU with a multiplier for 1/66.667, so its bins were
0.99998 mm wide and their edges drifted up to 20 µm from the 1 mm grid of the
double-precision run. Most disagreeing tracks had a candidate at a bin edge.
We tried two variants in a scratch copy of the model before changing the
specification.

| Binning | Same hits | Same hits, intercept within 30 µm |
|---|---|---|
| b in LU, 0.99998 mm bins (first version) | 97.89% | 97.73% |
| b in LU, exact 1 mm bins (100,000 tracks) | 98.64% | 98.51% |
| b at LU/4, exact 1 mm bins from y_ref | 99.19% | 99.09% |

The last row is the rule now in the specification, in the model and in the
double-precision run (which bins from the same origin). Its exact division
needs the road to bound the offset from y_ref, so R is limited to 8191 LU.

Not checked: the road and bin change in the engine RTL at the time of this
record; the engine is being brought up to the rule separately.
