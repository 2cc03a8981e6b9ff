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

The run had not finished at this commit: the constraint audit (clocks, sdc, constrained,
exceptions) was at its second pass over the ports after 100 minutes, and routing, levels,
goals and record come after it. The checks that had ended:

::

    PASS  size, structure, design, bench, crossings, coverage, rtl, equiv, gatesim
    PASS  placement, parasitics, electrical (13 of 13), slack (42 of 42), corners, grid
    PASS  power (each dipper_channel counts with the 82.51 mW of its own run), macros, mutants
    FAIL  lvs          1 of 3 items passed, 766 s
            fail gds/cells: 1 cells differ between the GDS and the database: dipper_channel
            is not drawn as in its library
    FAIL  ir           0 of 2 items passed, 2216 s
            fail drop/VDD: 5.1997 % (at most 2.5), 36.4 mV at u_chan2 (527.96, 324.357)
            fail drop/VSS: 5.0376 % (at most 2.5), 35.3 mV at u_chan1 (318.87, 326.673)
    FAIL  drc          2 of 4 items passed, 4509 s
            fail gds/cells: 1 cells differ between the GDS and the database: dipper_channel
            is not drawn as in its library
            fail rule/M6.AUX.3: 36 of 'M6 may not bend' at (116.51, 214.75) in dipper_siel,
            (116.61, 214.75) in dipper_siel, (143.51, 214.75) in dipper_siel and 33 more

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
bends in the regions of the markers. Neither check has been run again on that GDS yet.
