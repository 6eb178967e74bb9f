# Physics study at full statistics

`make -C model study-full`: 2,000,000 tracks, seed 20261, 200 kHz per tube
background, reset configuration (P = 60, D = 26, L = 24, W = 1088,
R = 4000 LU), on the model of commit bd24ab4 (run from 56f9d7e, whose model
sources are the same). It took about six minutes on one core.

| Figure | Value | Target |
|---|---|---|
| Tracks with six or more matched hits | 1,749,626 | |
| Same hits as the double-precision run | 99.17% | |
| Same hits and intercept within 30 µm | 99.07% | 98% |
| Regions above 16 hits in the road (scored as failures) | 0.56% | |
| Intercept difference, 1% to 99% quantile | −9.7 to +9.7 µm | |
| Slope difference, 1% to 99% quantile | −0.087 to +0.088 mrad | |

With the multiplexer's shared queue modelled, the fraction of track hits that
reach the pins after the deadline, and of tracks that lose at least one hit:

| Rate | Hits late at D = 26 | at D = 30 | Tracks losing a hit, D = 26 | D = 30 |
|---|---|---|---|---|
| 200 kHz per tube | 1.89% | 0.87% | 6.40% | 2.95% |
| 2.8 Gb/s | 4.78% | 2.77% | 13.05% | 7.57% |

Report excerpt:

    Queue wait at the multiplexer, ns, quantiles 0.50 0.90 0.99 0.999 0.9999
    200 kHz per tube               84        293        592        885       1182
    2.8 Gb/s                      122        418        841       1246       1607
    
    Deadline, track hits in the region's tubes, P 60, L 24
    rate                         hits      early   late D26   late D30   tracks D26   tracks D30
    200 kHz per tube         12779262    0.00000    0.01893    0.00870      0.06399      0.02950
    2.8 Gb/s                 12775563    0.00000    0.04778    0.02768      0.13049      0.07568
    
    Regions at 200 kHz per tube, D 26
    regions                                         2000000
    above 16 matched hits in the road               0.00556
    slope class               regions  contained   above 16
    0                          506896    0.99928    0.00174
    1                          597534    0.99993    0.00332
    2                          447737    0.98906    0.00694
    3                          447833    0.99944    0.01151
    tracks with six or more matched hits            1749626
      of which above 16 in the road (failed)          11011
      compared                                      1749626
      no fit, fixed point                             11458
      no fit, double precision                        11446
    same hits                                       0.99166
    same hits and intercept within 30 um            0.99069  target 0.98
    
    Differences on tracks with the same hits, fixed minus double
    quantile                     0.01       0.10       0.50       0.90       0.99
    intercept, um              -9.700     -6.325      0.010      6.348      9.734
    slope, mrad                -0.087     -0.048     -0.000      0.048      0.088
    study passed

The queue model, the track and background generation and the comparison
rules are described in doc/spec/generator.rst. Not modelled: tube dead time,
delta rays, afterpulses and second tracks.
