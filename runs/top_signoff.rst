Top: second whole sign-off run
==============================

This run judges the routed top of commit 783af04 (with the ECO stage, the register files'
two-row grid vias and patience = 3), after a whole run of the partition with ``--record``
under ``build/signoff/channel-record`` (SIGNOFF OPEN, 27 passed, ``ir`` open). You repeat
it with

::

    make top-final
    signoff run signoff/dipper_channel.toml -j 8 --record --out build/signoff/channel-record
    signoff run signoff/dipper_siel.toml -j 8 --record --out build/signoff/top-record

The partition's run gave the same figures as its first run, and wrote the same row of
``runs/signoff.csv``.

Result
------

The run took 158 minutes on eight cores and gave SIGNOFF FAIL with 24 checks passed:

::

    FAIL  lvs          1 of 3 items passed, 766 s
            fail gds/cells: 1 cells differ between the GDS and the database: dipper_channel
            is not drawn as in its library
    FAIL  ir           0 of 2 items passed, 2216 s
            fail drop/VDD: 5.1997 % (at most 2.5), 36.4 mV at u_chan2 (527.96, 324.357)
            fail drop/VSS: 5.0376 % (at most 2.5), 35.3 mV at u_chan1 (318.87, 326.673)
    FAIL  drc          2 of 4 items passed, 4509 s
            fail rule/M6.AUX.3: 36 of 'M6 may not bend' at (116.51, 214.75) in dipper_siel,
            (116.61, 214.75) in dipper_siel, (143.51, 214.75) in dipper_siel and 33 more
    FAIL  clocks       12 of 16 items passed, 9445 s
            fail port_skew/func/SS/clk: 0.048676 ns (at most 0.0357),
            u_output.u_skid.in_ready$_DFF_P_/CLK at 0.5498, mean 0.5011; 3 of 538 port registers over
            fail slew/func/TT: 122.51 ps (at most 60), u_merge.spare[26]$_DFFE_PP_/CLK; 84 of 8204 pins over
    PASS  sdc (21 of 21), constrained (19 of 19), exceptions (3 of 3), routing (6 of 6)
    OPEN  levels       dipper_channel: build/signoff/channel-record/report.json says OPEN
    SIGNOFF FAIL dipper_siel (not signed off): 24 passed; failed: ir, drc, lvs, clocks; open: levels

Everything else passed as well: size, structure, design, bench, crossings, coverage, rtl,
equiv, gatesim, placement, parasitics, electrical (13 of 13), slack (42 of 42), corners, grid,
power (each dipper_channel counts with the 82.51 mW of its own run), macros, mutants and
goals. The run wrote the top's rows of ``runs/signoff.csv``.

With patience = 3 the constraint audit finished (sdc, constrained and exceptions pass) and
the clock checks ran for the first time. Three port registers of the edge stream sit up to
48.7 ps from the mean clock arrival, where 35.7 ps is allowed, and 84 register clock pins in
the merge see up to 122.5 ps of slew at the typical corner, against 60 ps. Both are listed in
``signoff/pending`` as ``dipper_siel:clocks``; the tree has not been tuned for them yet.

What changed from the first run
-------------------------------

``electrical`` passes now: the ECO stage left no scan enable pin over the slew limit.
``slack`` passes with the same figures as before.

``ir`` reads 5.20% on VDD and 5.04% on VSS, against 3.80% and 2.78% in the first run. The
first run found no run of the partition's own, so each partition drew only what its Liberty
gives, which has no power. This run finds the partition's run and counts each copy with its
82.51 mW, and the drop is now worst at the partitions' M6 supply pins (36.4 mV at ``u_chan2``,
35.3 mV at ``u_chan1``). The top's M7 straps (0.544 um every 10.8 um) and its M8/M9 mesh
(1.6 um every 40 um) carry about 330 mW of partition power from the bumps to the partitions'
pins, and their resistance sets the drop. ``dipper_siel:ir`` in ``signoff/pending`` holds the
new figure.

``lvs`` and ``drc`` now also compare the partition's cell in the top's GDS with the
partition's own GDS, because the partition's run is found. Both failed on the way the top's
GDS was merged, not on the layout:

* The stock merge read the partition's GDS with shapes added to cells of the same name, so
  the 256 standard cells that the partition's GDS also holds had every shape twice (lvs:
  dipper_channel is not drawn as in its library).
* The top's DEF and the partition's GDS both define ``VIA_VIA56_2_2_66_58``, with M6
  enclosures of 188 and 134 nm. Drawn into one cell, they bent the partition's M6 straps
  (drc: 36 markers of M6.AUX.3 in the sampled windows, such as (116.51, 214.75) over chan3's
  north edge). The eight markers of the first run, at the register files' memory grid, may
  have had the same cause. The two-row limit on those vias removed them either way.

``flow/stream_gds.py`` (commit 7896b15) renames the top's own vias and reads every file with
same-named cells overwritten, the cell library last. In a stream of the same routed top, no
child cell of ``dipper_channel`` differs from the partition's own GDS and no merged M6 shape
bends in the regions of the markers. On the GDS that it streams from the same routed top,
``signoff run --only lvs`` passed every item (the cells, the wires, 0 shorts and 0 opens); its
only failure was the pending row ``dipper_siel:lvs``, which then left ``signoff/pending``.
``signoff run --only drc`` on the same GDS (542 of 2,709 windows, 24 minutes on twelve cores)
found no marker outside the 17 rules that stock blocks break too, and failed only on its
pending row ``dipper_siel:drc``, which left the list as well.
