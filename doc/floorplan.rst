Floorplan
=========

The LFE5U-85F has its 156 multipliers in three rows of 52 sites (rows 10, 34 and 58
of the placement grid, columns 4 to 119) and its 208 block RAMs in four rows of 52
(rows 22, 46, 70 and 82, columns 4 to 120). Each multiplier row has 26 sites in its
left half (columns 4 to 59) and 26 in its right half (columns 62 to 119). These
counts come from the bels of the Trellis routing graph of the device. The image uses
120 multipliers and 38 block RAMs, 126 multipliers with the high-band code that grows
by a tenth, so every multiplier row carries processing logic across most of its
width. The PIM link enters on the left (banks 6 and 7) and the RGMII PHY on the right
(bank 2), and the processing chain sits between them.

The floorplan is the same on both speed grades. ``flow/pnr.sh`` passes
``flow/floorplan.py`` to nextpnr through ``--pre-place`` on every whole-design run,
whatever the grade, and the rest of the placement is left to nextpnr. Two units are
held whole, and the two compression arrays have only their multipliers held, segment
by segment.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Cells
     - Columns, rows
     - Sites inside and reason
   * - ``rec_match``, every cell
     - 16 to 64, 40 to 80
     - Block RAM rows 46 and 70, and 22 multiplier sites of row 58, two of them in
       the right half (columns 62 and 63). Keeps the matcher beside the link's window
       buffers in row 70 and near both front ends. Left free, it spread over columns
       32 to 123 on some seeds, and its descriptor and record path made three hops
       of 3 ns to 4 ns.
   * - ``tracker``, every cell
     - 16 to 84, 24 to 64
     - Block RAM row 46 for its line buffers, and 30 multiplier sites in each of
       rows 34 and 58 for its 16 products: 20 in the left half and 10 in the right
       half (columns 62 to 83) of each row. Left free, it spread over columns 25 to
       114, and its pairing decision reached its record enables through 4 ns of
       routing.
   * - ``hc_array`` segment 0, multipliers only
     - 60 to 123, 2 to 18
     - Right half of multiplier row 10, 26 sites.
   * - ``hc_array`` segment 1, multipliers only
     - 60 to 123, 26 to 42
     - Right half of multiplier row 34, 26 sites.
   * - ``hc_array`` segment 2, multipliers only
     - 60 to 123, 50 to 66
     - Right half of multiplier row 58, 26 sites, nearest the high-band front end.
   * - ``lc_array`` multipliers (``slot[``)
     - 12 to 58, 2 to 20
     - Left half of multiplier row 10, 21 sites for its 16 multipliers.

The regions of the matcher and the tracker were chosen from the placements of runs
that had no regions, and the choice is recorded in ``runs/pnr-g8``. Regions may
overlap, and each leaves room for other units, so the placer still puts unrelated
logic and unrelated multipliers inside them. The tracker's region and the regions
of segments 1 and 2 share the 10 right-half sites of rows 34 and 58 in columns 62 to
83. The front ends, the compounder and the rest of the design have no region.

Compression arrays
------------------

The high-band array multiplies each pass of a point in ``TAPS_PER_PASS`` taps for
each of I and Q. The taps are split into three segments of contiguous taps, and
each segment sums its own products in a registered tree beside its multipliers.
One registered stage adds the three segment sums of a pass, and the accumulator
adds the passes of a point as before.

.. list-table::
   :header-rows: 1

   * - Segment
     - Taps at 34 per pass (``HC_TAPS = 100``)
     - Taps at 37 per pass (``HC_TAPS = 110``)
     - Multiplier row
   * - 0
     - 0 to 11 (24 multipliers)
     - 0 to 12 (26 multipliers)
     - 10
   * - 1
     - 12 to 22 (22 multipliers)
     - 13 to 24 (24 multipliers)
     - 34
   * - 2
     - 23 to 33 (22 multipliers)
     - 25 to 36 (24 multipliers)
     - 58

A segment holds ``TAPS_PER_PASS / 3`` taps, and the first ``TAPS_PER_PASS mod 3``
segments one more. Every segment tree has the four levels of its largest segment,
so the combine stage always adds sums of the same pass. Trees of unequal depth
would add pass p of one segment to pass p + 1 of another, and a split such as 9, 9,
8, 8 of 34 taps would do that (depths 4, 4, 3, 3). A tree that would be shallower
is padded with registers at its root (``adder_tree`` parameter ``DEPTH``).

The right half of a multiplier row holds exactly the 26 multipliers of the largest
segment at 37 taps per pass, so each segment fits the right half of one row.
Segment 2 holds the newest samples and takes the code words from the block RAM
first, so it sits in row 58 nearest the high-band front end. The history and the
code chain run from segment 2 to segment 1 and on to segment 0, one flop to the next
at each crossing. The control logic and the combine stage are not held, and the
placer puts them between the rows. Every input of a segment comes from a flop
(shift and load enables, history head and code word), so a route from the control
logic to a row carries no logic after it.

Only the multipliers are held, 68 cells at 34 taps per pass and 74 at 37. With every
cell of a segment held (about 4,000 each), the static placer's strict legalisation of
``hc_array`` out of context ran for more than 15 minutes without finishing on seeds 1
and 3 (``runs/ooc-hc-array``). The trees, rings and history of a segment are pulled
beside its multipliers by their own connections.

Multiplier sites
----------------

At 34 taps per pass the segments take 24, 22 and 22 of the 26 right-half sites of
their rows, which leaves 10 right-half sites to other units. At 37 taps they take
26, 24 and 24, which leaves 4: none in row 10 and two in each of rows 34 and 58. The
left halves (78 sites) then have to take the 52 multipliers of the other units:
``lc_array`` 16, ``lfe`` 12, ``hfe`` 6, the tracker 16 and the compounder 2.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Multipliers
     - Row 10
     - Row 34
     - Row 58
     - Held to
   * - ``hc_array`` at 34 taps, left and right half
     - 0 and 24
     - 0 and 22
     - 0 and 22
     - right half of one row per segment
   * - ``hc_array`` at 37 taps, left and right half
     - 0 and 26
     - 0 and 24
     - 0 and 24
     - right half of one row per segment
   * - other units, grade 8 seed 1 of ``10db6be``, left and right half
     - 23 and 1
     - 12 and 4
     - 9 and 3
     - ``lc_array`` and tracker regions only
   * - other units, grade 7 seed 1 of ``10db6be``, left and right half
     - 22 and 1
     - 14 and 4
     - 7 and 4
     - ``lc_array`` and tracker regions only
   * - sites per row, left and right half
     - 26 and 26
     - 26 and 26
     - 26 and 26
     -

The counts of the other units come from ``placed.json`` of the routed seeds of
``make pnr-both`` at ``10db6be`` and were not taken again at ``5227dc0``, whose
netlist adds only Ethernet logic and no multiplier, with a multiplier counted in the left half at
columns 4 to 59 and in the right half at columns 62 to 119. On the committed seeds
the other units hold 8 right-half sites on grade 8 and 9 on grade 7:

* Row 10 holds one ``lc_array`` multiplier.
* Row 34 holds two tracker products (``u_product_e``, ``u_product_p``) and both
  compounder multipliers.
* Row 58 holds two ``hfe`` multipliers and the tracker's ``u_ki`` on grade 8, and
  four ``hfe`` multipliers on grade 7.

The five other routed seeds of that run give 8 to 10, and on four of them one
``lfe`` multiplier also takes a right-half site of row 10. Row 10 holds 48 of its 52
sites on grade 8 seed 1 and 47 on grade 7 seed 1, with eight and seven ``lfe``
multipliers in it and the rest of ``lfe`` in row 34. It is full only on grade 7
seed 2, where all twelve ``lfe`` multipliers sit in it.

Placement
---------

The table gives where each unit sits on the committed seed of each grade, grade 8
seed 2 and grade 7 seed 1: the columns and rows that hold the middle 80% of its
cells, and its multipliers and block RAMs by row. ``flow/floorplan_report.py`` prints
it for every run into ``floorplan.txt``, and ``flow/handoff_tables.py`` writes the
table from the ``floorplan.txt`` files of ``make pnr-both`` at ``5227dc0``. The 4,418
cells outside these units on grade 8 seed 2 are not listed.

.. include:: generated/placement.rst

Both grades place the units in the same way, because the regions and the netlist are
the same and only the delays differ. In release 1.0 (``dd59e53``, grade 8 seed 1)
the high-band array had its 68 multipliers over rows 10, 34 and 58 (10, 21 and 37)
and its adder trees ran down the columns between the rows. The segments and their
regions replace that layout, and the widest unit of the processing chain now spans
about 50 columns. The pictures of the two committed placements at ``5227dc0`` are
``runs/pnr-g8/5227dc0-seed2-placement.png`` and
``runs/pnr-g7/5227dc0-seed1-placement.png``, one colour per unit as listed by
``flow/placement_png.py``.

On every routed seed of ``10db6be`` one ``lc_array`` multiplier sits at ``X62/Y10``
or ``X63/Y10``, four or five columns right of its region (``X62`` on both committed
seeds). On six of the seven routed seeds one to three logic cells of the tracker or
the matcher sit outside their regions, one column or row out, except a matcher flop
four rows out on grade 7 seed 2. Grade 8 seed 1 has one such cell (a tracker LUT at
``X52/Y23``) and grade 7 seed 1 none. At ``5227dc0`` the committed seeds again have
one ``lc_array`` multiplier at ``X62/Y10`` (grade 8 seed 2) and ``X63/Y10`` (grade 7
seed 1). The logic cells outside their regions were not counted at ``5227dc0``, and
the cause was not looked into.

Out-of-context runs
-------------------

Only ``runs/ooc-hc-array/run.sh`` uses the regions out of context. For the
``hc_array``, ``hc_array_37``, ``hc_array_fabric`` and ``lc_array`` runs it passes
``--pre-place flow/floorplan.py`` with ``FLOORPLAN_TOP`` set to the array, and the
script then applies only that array's regions, with prefixes relative to the array.
The matcher and tracker regions are not applied there. The ``proc_chain`` run of the
same script sets ``FLOORPLAN_TOP=proc_chain`` and takes every region of the chain as
the whole design has it, the tracker region and the rows of both arrays, with the
``u_proc_chain.`` prefix removed. The runs of ``runs/ooc-tracker``, ``runs/ooc-link``
and ``runs/ooc-eth`` place with no region at all. An array placed alone has its rows to
itself, so the out-of-context runs say nothing about the competition for
right-half sites above. ``hc_array_37`` placed its 74 multipliers in the three regions
on seeds 1 and 3 of grade 7 (150.35 and 140.88 MHz, ``runs/ooc-hc-array``).

Stalled seeds
-------------

``flow/pnr.sh`` stops a seed after 90 minutes and counts it as failing. In ``make
pnr-both`` at ``26eef78`` three of the eight seeds were stopped: grade 7 seeds 1 and 2
in routing, with 82,038 and 56,891 arcs left and placer estimates of ``proc_clk`` 15%
to 20% below the seeds that routed, and grade 8 seed 3 in the annealing refinement
after the static placer (iteration 10, timing cost 1,183). The cause of those stalls
was not found.

In ``make pnr-both`` at ``10db6be`` every grade 7 seed routed, in 853 s to 1,011 s
(seed 1 in 961 s), and grade 8 seeds 2 and 4 routed in 981 s and 780 s. Grade 8 seed
1 routed in 2,637 s. Its router had 404 of 173,623 arcs left after 290 s and took
another 1,770 s to clear them (router time 2,060 s, against 233 s to 360 s on the
other routed seeds). Grade 8 seed 3 finished placement (annealing 463 s, against
253 s to 354 s on the routed seeds, and a placer estimate of ``proc_clk`` of 91.55 MHz,
inside the 87.10 to 97.65 MHz of the grade 8 seeds that routed) and then stalled in
routing. After 4,430 s of routing it still
had 105,191 of 173,540 arcs left, against 113,635 after its first 388 s, and
``flow/pnr.sh`` stopped it at 5,400 s. The release run of ``26ff0c7`` repeated the
same placer estimate and the same stall. The grade 7 stalls and the placer
stall of ``26eef78`` did not recur, but grade 8 seed 3 stalled in routing, and unlike
the grade 7 seeds of ``26eef78`` its placer estimate does not set it apart from the
seeds that routed.

In ``make pnr-both`` at ``5227dc0``, whose netlist adds the receive alignment to the
Ethernet logic, every seed of both grades routed, the slowest in 3,101 s (grade 7
seed 4), and grade 8 seed 3 in 2,748 s. The stall of that seed therefore belonged to
the placement of the earlier netlist, and its cause was still not found.

The routing stall of grade 8 seed 2 at release 1.0 came from the high-band array's
product buses, which crossed the middle of the device between the three rows
(``runs/pnr-g8``). That seed has routed since ``26eef78``, so the segment regions
removed that congestion, but they did not remove the stalls.

Weaknesses
----------

The whole design at 37 taps per pass has never been placed. No whole-design run used
``HC_TAPS = 110``, and the only run at that length is ``hc_array_37`` alone. At 37
taps the segment regions need 74 of the 78 right-half sites, and the other units held
8 to 10 of those sites on every routed seed of ``10db6be`` at 34 taps. Row 10 would
need 54 multipliers for its 52 sites if ``lc_array`` and all twelve ``lfe``
multipliers sat in it, as on grade 7 seed 2 of ``10db6be``, so some ``lfe``
multipliers must move to rows 34 and 58. The tracker's region
offers its products 10 right-half sites in each of rows 34 and 58, all inside the
regions of segments 1 and 2. A legal placement exists by count (52 other multipliers
for 78 left-half sites), but whether the static placer finds it, and what the moved
multipliers cost in routing and in ``proc_clk``, is not known. This was found by
counting the sites in the Trellis database, reading ``flow/floorplan.py`` and the
segment sizes of ``hc_array``, and counting the multipliers by half row in the
``placed.json`` files of the routed seeds. Before the longer code is closed on either
grade, keep the tracker's region out of the right halves (columns 16 to 59) or hold
the front-end multipliers to the left halves, and place the whole design at 37 taps.

Changing the floorplan
----------------------

A region must hold every multiplier and block RAM of its unit, or placement fails.
A region that holds only multipliers must have a free site for each of them.
If you move a unit, run ``python3 flow/floorplan_report.py`` on the new placement and
check that no unit of the processing chain spans more than about 60 columns, because
a control path across the device costs 4 ns of routing and the ``proc_clk`` budget
is 10 ns.

You can place one array alone with its regions by setting ``FLOORPLAN_TOP`` to
``hc_array`` or ``lc_array``, which ``runs/ooc-hc-array/run.sh`` does for its array
runs. The prefixes are then taken relative to the array. With ``proc_chain`` the
processing chain is placed alone with its regions of the whole design.
