Floorplan
=========

The LFE5U-85F has its 156 multipliers in three rows of 52 sites (rows 10, 34 and 58
of the placement grid) and its 208 block RAMs in four rows of 52 (rows 22, 46, 70 and
82, columns 4 to 120). A multiplier row has 26 sites in its left half, columns 4 to
59, and 26 in its right half, columns 62 to 119. The sites stand in pairs, one pair
per DSP block:

.. code-block:: text

   left half    4 5, 8 9, 13 14, 17 18, 22 23, 26 27, 31 32, 35 36, 40 41, 44 45, 49 50, 53 54, 58 59
   right half   62 63, 69 70, 73 74, 78 79, 82 83, 87 88, 91 92, 96 97, 100 101, 105 106, 109 110, 114 115, 118 119

These columns are the ``MULT18X18D`` bels that nextpnr-ecp5 lists for the device, and
the multiplier rows hold no logic. The image uses 126 multipliers and 43 block RAMs
with the 110-tap high-band code, so every multiplier row carries processing logic
across most of its width. The PIM link enters on the left (banks 6 and 7) and the
RGMII PHY on the right (bank 2), and the processing chain sits between them.

The floorplan is the same on both speed grades. ``flow/pnr.sh`` passes
``flow/floorplan.py`` to nextpnr through ``--pre-place`` on every whole-design run,
and the rest of the placement is left to nextpnr. Every multiplier of the image is
held in a region, and two units are held whole apart from their multipliers.

Multiplier regions
------------------

Each segment of the high-band array takes the right half of one multiplier row, and
the 52 multipliers of the other units share the left halves. A region is given in
site columns and holds only the multipliers of its unit. Its box reaches eight rows
above and below its multiplier rows, which adds no site because those rows hold no
multiplier. The static placer spreads the cells of a region inside the box, and with
boxes one row high ``hc_array`` alone did not leave its spreading loop in 7,800
iterations out of context, where it needs about 500.

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 12 10 34

   * - Multipliers
     - Columns
     - Box rows
     - Site rows
     - Sites, cells
     - Reason
   * - ``hc_array`` segment 0
     - 62 to 119
     - 2 to 18
     - 10
     - 26, 26
     - Right half of the top row.
   * - ``hc_array`` segment 1
     - 62 to 119
     - 26 to 42
     - 34
     - 26, 24
     - Right half of the middle row.
   * - ``hc_array`` segment 2
     - 62 to 119
     - 50 to 66
     - 58
     - 26, 24
     - Right half of the bottom row, nearest the high-band front end.
   * - ``lc_array``
     - 22 to 59
     - 2 to 18
     - 10
     - 18, 16
     - Left half of the top row, beside its front end and its block RAMs.
   * - ``lfe``
     - 4 to 18
     - 2 to 42
     - 10 and 34
     - 16, 12
     - Left edge, between the link and the low-band array.
   * - tracker
     - 22 to 41
     - 26 to 66
     - 34 and 58
     - 20, 16
     - Under and over the tracker's line buffers in block RAM row 46.
   * - ``compounder``
     - 44 to 59
     - 26 to 42
     - 34
     - 8, 2
     - Beside the tracker, toward the line memories.
   * - ``hfe``
     - 44 to 59
     - 50 to 66
     - 58
     - 8, 6
     - Next to segment 2, which takes the front end's samples.

The regions take 70 of the 78 left-half sites, and the 8 sites of row 58 in columns 4
to 18 belong to no region. The four right-half sites that the segments leave free
(two each in rows 34 and 58) stay empty, so the segments always have their rows to
themselves. The multipliers by row and half are then fixed:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Row
     - Left half (26 sites)
     - Right half (26 sites)
   * - 10
     - ``lc_array`` 16, ``lfe`` 4 to 8
     - segment 0, 26
   * - 34
     - ``lfe`` 4 to 8, tracker 6 to 10, ``compounder`` 2
     - segment 1, 24
   * - 58
     - tracker 6 to 10, ``hfe`` 6
     - segment 2, 24

``flow/floorplan.py`` prints every region with the multiplier sites it contains
(``floorplan.log`` in each run folder) and stops nextpnr when a region has fewer sites
than the multipliers held in it, when two regions share a multiplier site, or when a
multiplier of the design is in no region. ``tests/flow/test_floorplan.py`` checks the
committed regions against the site columns above and shows each of these checks
failing on a bad region.

Unit regions
------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Cells
     - Columns, rows
     - Reason
   * - ``rec_match``, every cell but multipliers
     - 16 to 64, 40 to 80
     - Keeps the matcher beside the link's window buffers in block RAM row 70 and near
       both front ends. Left free, it spread over columns 32 to 123 on some seeds, and
       its descriptor and record path made three hops of 3 ns to 4 ns.
   * - tracker, every cell but multipliers
     - 16 to 84, 24 to 64
     - Block RAM row 46 for its line buffers. Left free, it spread over columns 25 to
       114, and its pairing decision reached its record enables through 4 ns of
       routing.

A unit region contains no multiplier site. Both rectangles reach into the right half
of row 58, and the tracker's into row 34 as well, but those sites are left out of the
regions, so they hold nothing that a segment needs. The tracker's multipliers have
their own region above. Other units place freely inside the unit regions, and the
front ends, the envelope detectors, the compounder's logic and the rest of the design
have no region.

Regions and the annealing refinement
------------------------------------

Every multiplier is held and no two regions share a multiplier site because of the
way nextpnr refines a placement. After the static placer has legalised every cell into
its region, nextpnr-ecp5 0.11 refines the placement with its simulated annealing
placer, which swaps a cell with the cell at the site it moves to. In the nextpnr
source (``try_swap_position`` in ``placer1.cc``) the move is drawn inside the region
of the moving cell, but the displaced cell is not checked against its own region. An
unheld cell, or one held to an overlapping region, can therefore push a held cell
out.

That explains the one ``lc_array`` multiplier outside its region on every routed seed
of the 100-tap image (``X62/Y10`` or ``X63/Y10``, ``10db6be`` and ``5227dc0``) and of
the 110-tap image with the old regions (``X59/Y10`` on the five seeds of ``ab2ac7d``
that were read). The ``lc_array`` region (columns 12 to 58 of row 10, 21 sites) also
took ``lfe`` multipliers, which had no region, and on each of those seeds six of them
sat in it, so the region held 15 of the 16 ``lc_array`` multipliers. When an ``lfe``
multiplier moves onto a site of the region, the ``lc_array`` multiplier there goes to
the ``lfe`` multiplier's old site. With every multiplier held and the regions
disjoint, a swap of two multipliers can only exchange sites inside one region, and no
multiplier has left its region on any routed seed since.

The same swaps still move a few logic cells of the tracker and the matcher one
column or row outside their rectangles, because the other logic of the design is not
held. ``flow/floorplan_report.py`` counts them in ``floorplan.txt`` and does not fail
on them.

``flow/floorplan_report.py`` checks every multiplier of a routed seed against its
region. A multiplier outside its region, or in none, makes the report fail, and
``flow/report.py --require-pass`` then counts the seed as failing (exit code in
``floorplan_exit``).

Compression arrays
------------------

The high-band array multiplies each pass of a point in ``TAPS_PER_PASS`` taps for
each of I and Q. The taps are split into three segments of contiguous taps, and
each segment sums its own products in a registered tree beside its multipliers.
One registered stage adds the three segment sums of a pass, and the accumulator
adds the passes of a point.

.. list-table::
   :header-rows: 1

   * - Segment
     - Taps at 37 per pass (``HC_TAPS = 110``)
     - Multiplier row
   * - 0
     - 0 to 12 (26 multipliers)
     - 10
   * - 1
     - 13 to 24 (24 multipliers)
     - 34
   * - 2
     - 25 to 36 (24 multipliers)
     - 58

A segment holds ``TAPS_PER_PASS / 3`` taps, and the first ``TAPS_PER_PASS mod 3``
segments one more. Every segment tree has the four levels of its largest segment,
so the combine stage always adds sums of the same pass. Trees of unequal depth
would add pass p of one segment to pass p + 1 of another. A tree that would be
shallower is padded with registers at its root (``adder_tree`` parameter ``DEPTH``).

The right half of a multiplier row holds exactly the 26 multipliers of the largest
segment, so each segment fits the right half of one row. Segment 2 holds the newest
samples and takes the code words from the block RAM first, so it sits in row 58
nearest the high-band front end. The history and the code chain run from segment 2
to segment 1 and on to segment 0, one flop to the next at each crossing. The control
logic and the combine stage are not held, and the placer puts them between the rows.
Every input of a segment comes from a flop (shift and load enables, history head and
code word), so a route from the control logic to a row carries no logic after it.

Only the multipliers are held. With every cell of a segment held (about 4,000 each),
the static placer's strict legalisation of ``hc_array`` out of context ran for more
than 15 minutes without finishing on seeds 1 and 3 (``runs/ooc-hc-array``). The
trees, rings and history of a segment are pulled beside its multipliers by their own
connections.

Routed placement
----------------

``flow/floorplan_report.py`` writes the multipliers by row and half into each run's
``floorplan.txt``, and ``make handoff`` (``flow/handoff.sh``, ``flow/handoff_tables.py``)
writes them as ``doc/generated/multipliers.rst`` from every seed of both grades. A
seed whose routing was stopped by the 90-minute limit is placed again with
``flow/place.sh`` (the same netlist, constraints, floorplan, placer and seed, with
``--no-route``), and its placement is taken only when the placer ended at the same
timing cost and wire length as the stopped run. The table fails when a grade lacks the
placement of any of seeds 1 to 4, or when a ``placed.json`` is older than the last
nextpnr run of its folder. The table below comes from ``make pnr-both`` in ``make
full`` at ``aea0b89``; grade 7 seed 4 is the placement of a stopped seed, placed again
on the build folder of that run.

.. include:: generated/multipliers.rst

Every seed has every multiplier in its region and the segments alone in the right
halves. The committed seeds (seed 3 of both grades) place them by unit as in the second
table, and so do grade 8 seeds 1 and 2 and grade 7 seeds 2 and 4. Grade 8 seed 4 and
grade 7 seed 1 have one multiplier fewer in row 10 and one more in row 34.

On the seven routed seeds of ``706178d`` no logic cell of the tracker sat outside its
rectangle, and zero to two cells of the matcher did; this was not counted again at
``44339c7``, ``61e0545`` or ``aea0b89``.

The next table gives where each unit sits on the committed seeds: the columns and rows
that hold the middle 80% of its cells, and its multipliers and block RAMs by row,
from the same run of ``aea0b89``.

.. include:: generated/placement.rst

The pictures of the committed placements of ``aea0b89`` are
``runs/pnr-g8/aea0b89-seed3-placement.png`` and
``runs/pnr-g7/aea0b89-seed3-placement.png``, one colour per unit as listed by
``flow/placement_png.py``; those of earlier runs are beside them.

Out-of-context runs
-------------------

``runs/ooc-hc-array/run.sh`` places every unit with its multiplier regions: it sets
``FLOORPLAN_TOP`` to the unit (``hc_array``, ``lc_array``, ``hfe`` or ``lfe``), and
``flow/floorplan.py`` then applies only that unit's regions, with prefixes relative to
the unit. ``runs/ooc-tracker/run.sh`` does the same for the tracker and the
compounder. The ``proc_chain`` run sets ``FLOORPLAN_TOP=proc_chain`` and takes every
region of the chain as the whole design has it, the tracker region and the
multiplier regions of every unit, with the ``u_proc_chain.`` prefix removed. The
runs of ``runs/ooc-link`` and ``runs/ooc-eth`` place with no region. A unit placed
alone has the device to itself, so only the ``proc_chain`` run and the whole design
show the units side by side.

Stalled seeds
-------------

``flow/pnr.sh`` stops a seed after 90 minutes and counts it as failing. In ``make
pnr-both`` at ``26eef78`` three of the eight seeds were stopped, two in routing and
one in the annealing refinement, and in ``make pnr-both`` at ``10db6be`` and ``26ff0c7``
grade 8 seed 3 stalled in routing. The cause of those stalls was not found
(``runs/pnr-g8``, ``runs/pnr-g7``).

Weaknesses
----------

* The regions rely on the static placer legalising every multiplier into its region
  and on the refinement swapping multipliers only inside one region. A later nextpnr
  that treats regions differently could move cells again, which the report of every
  routed seed would show.
* Zero to two logic cells of the matcher sit just outside its rectangle on the routed
  seeds of ``706178d``, for the reason given above, and one to four did with one-row
  multiplier boxes (``4d8d13c``).
* A region with few spare sites gives the static placer little room. The front-end
  regions hold 8 sites for 6 multipliers (``hfe``) and 16 for 12 (``lfe``).

Changing the floorplan
----------------------

Keep every multiplier in exactly one region and never let two regions share a
multiplier site, or the refinement can push a multiplier out of its region. A region
that holds only multipliers must have a site for each of them, and
``flow/floorplan.py`` stops the run if it has not. Give such a region a box several
rows high even when its sites lie in one row, because the static placer spreads the
region's cells inside the box. If you move a unit, run ``python3
flow/floorplan_report.py`` on the new placement and check that no unit of the
processing chain spans more than about 60 columns, because a control path across the
device costs 4 ns of routing and the ``proc_clk`` budget is 10 ns.

You can place one unit alone with its regions by setting ``FLOORPLAN_TOP`` to the
unit, which the out-of-context scripts do. The prefixes are then taken relative to the
unit. With ``proc_chain`` the processing chain is placed alone with its regions of the
whole design.
