The router's notch markers against OpenROAD's checker
=====================================================

The router's checker marks each of the 268 record pins on the two edges of the top's notch with
a 2 nm short and an end-of-line spacing against an obstruction (536 markers), and
``signoff/pending`` holds them under a ``tool:`` reason. This record tries that row again on
release 1.2's layout, at commit a3e2ce5 in a clean clone with the layout built (top DEF
``5b82b587...``, partition GDS ``9a5da43e...``) with a second checker, OpenROAD's
``drt::check_drc`` (OpenROAD 26Q2), and with the kit flow's KLayout deck on clips of the GDS.

Small layout
------------

``tests/cases/notch_case/notch_case.py`` writes a 20 um L-shaped die with a 10 um notch and
four pins that end on the notch's edges, two on M4 at its west edge and two on M5 at its north
edge, each with a wire into the die (``good.def``), and a copy with one more wire that shorts
the first pin's wire 0.5 um from the notch (``bad.def``). ``flow/notch_drc.tcl`` checks a strip
of 3 um along each notch edge.

===========================  =========================  ======================================
Run                          Checker                    Result
===========================  =========================  ======================================
``make test-check-notch``    OpenROAD, ``good.def``     PASS, 0 markers, 4 pins on the edges
``make test-check-notch``    OpenROAD, ``bad.def``      FAIL, 1 marker: the short, west_a and
                                                        aggressor, on M4
``make test-check-notch``    OpenROAD, ``good.def``     FAIL on the pin count (4, 5 expected)
                             with 5 pins expected
``make test-notch-router``   router, ``good.def``       8 markers: a short and an
                                                        end-of-line spacing against an
                                                        obstruction at each of the 4 pins
===========================  =========================  ======================================

The router's checker marks the small layout's notch pins as it marks the top's, two markers a
pin, while OpenROAD's checker passes them and still finds the added short. On a rectangular die
of the same size with the same pins, the router's checker marks none of the pins on the die's
edge (a run in a scratch folder, outside the repository).

The top's notch
---------------

``make check-notch`` runs ``flow/notch_drc.tcl`` on the top's final DEF. It found the two notch
edges (x = 313.794 um, y = 213.03 um), counted 268 pins that touch them, removed the 1,009,176
cells farther than 5 um from the strips (65,867 remain) and checked both strips, 45 s for the
whole target, at a peak of 3.8 GB (read in a run of the same script outside make).

============================  ==========  ===========================================
Strip                         Markers     Where
============================  ==========  ===========================================
west edge, x = 313.794 um     0           none
north edge, y = 213.03 um     4           one M3 stub of ``net4140`` at (377.07, 214.21),
                                          1.2 um inside the edge: a metal spacing and
                                          three end-of-line keep-outs, all on that net alone
============================  ==========  ===========================================

None of the 268 notch pins has a marker, so OpenROAD's checker does not share the router's
reading of the notch. **The check itself fails**, because it allows no marker in a strip, and
the four markers of ``net4140`` stand. ``net4140`` runs from ``input4140`` to ``hold21612``; the
stub is a 45 nm M3 piece between a V2 and a V3 at x = 377.073 um. The router's checker marks
nothing there, and ``make probe-drc-notch`` ran the kit flow's KLayout deck on a 6 um clip
around it: the deck marked only ``ACTIVE.LUP.1``, which every clip breaks because it holds no
tap, and nothing of M3 or V2/V3. An 8 um clip gave no marker there at all.

The partition under OpenROAD's checker
--------------------------------------

To see whether OpenROAD's checker and the deck agree elsewhere, ``make probe-drc-channel`` ran
it on the whole routed partition (the whole target with the clips took 14 min 48 s; an earlier
run of the same checker commands from a scratch script took 3 min 29 s at a peak of 21.7
GB). The router's checker gives 0 markers there; OpenROAD's gives 540:

=====================  =====================================
Rule                   Markers by layer
=====================  =====================================
EOL keep-out (LEF58)   M2 40, M3 177, M4 64, M5 18, M6 2
Metal spacing          M1 36, M2 6, M3 46, M4 9, M5 5
Corner spacing         M2 46, M3 29, M4 3, M5 3, M6 1
End-of-line (LEF58)    M2 2, M3 18, M4 19, M5 6
Minimum width          M4 4, M5 6
=====================  =====================================

The deck run on a 6 um clip around the first marker of each of these 21 rule-and-layer pairs
marked none of their rules there: at 12 it marked only ``ACTIVE.LUP.1``, at one also
``M4.S.5`` and ``M5.S.5``, which stock blocks break and sign-off does not judge, and at 8
nothing. Sign-off's ``drc`` judges the GDS with that deck on sampled windows (80 of 400 in the
partition, 542 of 2,709 at the top) and passed at both levels. The 519 other markers were not
clipped, so they are unchecked against the deck.

What this leaves
----------------

* The ``tool:`` row for the router's 536 notch markers stays, with the small layout's
  reproduction and OpenROAD's clean reading of the 268 pins added to its reason.
* ``make check-notch`` fails on the top with the four markers of ``net4140``. It stays as it is,
  a listed miss, and is not in ``make ci``.
* OpenROAD's checker marks 540 places in the partition that the router's checker passes. 21 of
  them were run through the deck. The other 519 were not.
