DRC markers on the supply via arrays
====================================

The block's upper grid is a mesh of VDD and VSS straps: M7 pairs of 0.544 um
running north, M8 pairs of 1.6 um running east and M9 pairs of 1.6 um on top.
Where an M7 strap crosses an M8 strap of its own net, the grid generator places
an array of 21 x 7 V7 cuts. Where an M6 strap crosses an M7 strap of its own
net, it places 4 x 7 V6 cuts. Every cut is 32 x 32 nm, on a 78 nm pitch.

Sign-off's DRC ran the flow's KLayout deck on 42 of the die's 209 windows in
both run 10 (commit ``22e2cd3``) and run 11 (commit ``210e400``). Two of its
rules rose when the grid was placed from the macro columns
(``runs/13_power_grid.rst``):

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 10
     - Run 11
   * - ``V7.M8.AUX.2``
     - 2,380
     - 12,834
   * - ``V6.M7.AUX.2``
     - 980
     - 2,604
   * - all markers of rules that stock blocks break
     - 18,114
     - 30,260
   * - judged markers
     - 0
     - 0

This record says what the two rules ask, where their markers sit and why they
rose. No design or flow file was changed.

The rules
---------

The ASAP7 PDK Design Rule Manual (PDK Release 1p7), section 3.17 "V6-V7 Design
Rules", gives rule V6.M7.AUX.2: a V6 must be exactly as wide as M7, measured
across the M7 length. The same section states that its V6 rules apply to V7
with M7 and M8 in the same way, which gives V7.M8.AUX.2. Rule V6.W.1 fixes
the cut at exactly 32 nm. A via can therefore only meet the rule on a wire of
minimum width, and never on a supply strap.

The deck codes the rule as a cut that shares no vertical edge with the metal
above:

.. code-block:: text

   v6.not_interacting(m7.enclosing(v6, 1.dbu, projection, two_opposite_sides_allowed).edges.with_angle(90))
     .output("V6.M7.AUX.2", ...)
   v7.not_interacting(m8.enclosing(v7, 1.dbu, projection, two_opposite_sides_allowed).edges.with_angle(90))
     .output("V7.M8.AUX.2", ...)

M7 runs north, so its vertical edges are its sides. A V6 on a 32 nm M7 signal
wire (the router's ``VIA67``) passes, and a V6 under a 0.544 um strap is
marked, as the manual asks. M8 runs east, so its vertical edges are its line
ends, and the deck marks every V7 that does not sit at the end of an M8 shape.
The same supply cuts break the manual's rule for another reason: the cut is 32 nm and
the strap 1.6 um. We read no way in either text for a V7 to pass on M8, whose
minimum width in the deck is 40 nm. Signals stop at M7 in this block, so every
V7 here belongs to the grid.

Where the markers sit
---------------------

``make drc-markers`` (``scripts/drc_markers.py``) reads the sign-off run's
``drc/violations.txt`` and the routed DEF, expands every via of the DEF into its
cuts, and requires each marker to be exactly one V6 or V7 cut. It fails on a
marker that matches no cut, on an unparsed line and on a missing file. On
run 11:

.. code-block:: text

   rule         class           over     markers  cuts in die  examples (um)
   V6.M7.AUX.2  supply array    cells       2408               VDD/VSS (29.556,2.712) (29.790,2.712) (29.478,2.712)
   V6.M7.AUX.2  supply array    macro        196               VDD/VSS (89.552,57.096) (88.308,56.634) (89.474,57.096)
   V6.M7.AUX.2  all                         2604
   V6           signal single   die                      2762
   V6           supply array    die                     12768
   V7.M8.AUX.2  supply array    cells      11308               VDD/VSS (30.644,8.970) (30.410,8.970) (30.488,8.970)
   V7.M8.AUX.2  supply array    macro       1526               VDD/VSS (45.332,8.970) (45.098,8.970) (45.176,8.970)
   V7.M8.AUX.2  all                        12834
   V7           supply array    die                     63063
   macros 16, markers read 15438, every one a cut of the DEF

Every one of the 15,438 markers is a cut of a VDD or VSS via array between two
straps. None is on a signal via, although the die holds 2,762 signal V6 cuts.
The arrays over the macros are those where the M7 pairs over each macro column
cross the M8 pairs, and the ones over cells are the same crossings elsewhere.
Run 10's DEF, read the same way, gave the same picture: 980 and 2,380 markers,
all on supply arrays (200 and 490 of them over macros), none on its 2,941
signal V6 cuts.

We also matched the cuts in each window's GDS to the DEF and to the markers in
that window's report. Both files hold a 0.6 um margin round the window, so they
count more than ``violations.txt``. This was a one-off reading, not part of
``make drc-markers``.

.. list-table::
   :header-rows: 1

   * - Window files
     - V7 cuts, all supply
     - marked
     - V6 supply cuts
     - marked
     - V6 signal cuts
     - marked
   * - run 10
     - 2,695
     - 2,695
     - 1,064
     - 1,064
     - 849
     - 0
   * - run 11
     - 16,834
     - 16,834
     - 3,180
     - 3,180
     - 864
     - 0

Every supply cut the deck saw is marked, and no signal cut is.

Why the count rose
------------------

The markers follow the number of array cuts, and the grid of run 11 has more
strap crossings:

.. list-table::
   :header-rows: 1

   * - Routed DEF
     - Run 10
     - Run 11
   * - M7 straps (0.544 um), pitch
     - 10, 21.6 um
     - 26, 7.344 um (from the macro columns)
   * - M8 straps (1.6 um), pitch
     - 17, 21.6 um
     - 33, 10.8 um
   * - M6 straps (0.288 um)
     - 36
     - 36
   * - V7 arrays (21 x 7) / cuts in die
     - 85 / 12,495
     - 429 / 63,063
   * - V6 arrays (4 x 7) / cuts in die
     - 176 / 4,928
     - 456 / 12,768
   * - V7.M8.AUX.2 markers / share of die cuts
     - 2,380 / 19.0%
     - 12,834 / 20.4%
   * - V6.M7.AUX.2 markers / share of die cuts
     - 980 / 19.9%
     - 2,604 / 20.4%

With 2.6 times as many M7 straps and twice as many M8 straps there are five
times as many M7 to M8 crossings of one net, and the unchanged M6 straps cross
2.6 times as many M7 straps. The share of the die's cuts that the deck saw
stays near the 42 windows' share of the die (20%). The windows are drawn afresh
on each run, weighted by signal wiring, so the share can differ a little
between runs. The rise is the grid change alone, with no new kind of
marker.

Stock class
-----------

The sign-off command's ASAP7 DRC (``signoff help decks``, section ASAP7) judges
only rules that stock blocks do not break. Its list of stock rules takes the via
rule onto the metal above as one class on V1 to V7, from the platform's supply
grids, so V6.M7.AUX.2 and V7.M8.AUX.2 were counted as ``drc_stock_markers``
and not judged.

To see the class on a stock block, we built the flow's own ASAP7 design
``gcd`` with the stock flow and its stock grid (M1 and M2 rails, M5 straps of
0.12 um and M6 straps of 0.288 um, nothing above M6) in a scratch folder
outside the repository, with two threads. It reached the final GDS in 4 min
13 s with 694 instances, taps and fill included. We flattened the GDS, as
sign-off's windows are flat, and ran the same deck on the whole 8.6 um die
(47 s on one thread). ``scripts/drc_markers.py``, given the via rules of the
lower layers, sorted its markers:

.. code-block:: text

   rule         class           over     markers  cuts in die  examples (um)
   V2.M3.AUX.2  supply array    cells         56               VDD/VSS (6.240,7.560) (6.432,6.750) (6.432,6.210)
   V2           signal single   die                      1535
   V2           supply array    die                       168
   V4.M5.AUX.2  supply array    cells        112               VDD/VSS (6.269,4.860) (6.461,5.670) (6.461,7.290)
   V4           signal single   die                        41
   V4           supply array    die                       112
   V5.M6.AUX.2  supply array    cells         16               VDD/VSS (6.403,6.837) (6.461,6.837) (6.211,6.453)
   V5           supply array    die                        16
   macros 0, markers read 184, every one a cut of the DEF

The stock block breaks the rule in the same way on every via layer its grid
has: each marker is a cut of a VDD or VSS array, every V4 and V5 array cut is
marked, and no signal via is. On V2 only the middle cut of each three-cut
array is marked, because the outer two share an edge with the 90 nm M3 pad.
The stock grid has no M7 or M8 straps, so it has no V6 or V7 arrays to mark.
Run 11 breaks the same rule on V2, V4 and V5 as well (2,119, 5,262 and 2,382
markers, unchanged or nearly so from run 10), with grids of the same kind.

Since the markers are of the stock class, no design or flow file was changed.

Signal vias under V5.M6.AUX.2
-----------------------------

The same deck codes V5.M6.AUX.2 with the vertical edges of M6, which also runs
east. Sorted with ``--rules V5.M6.AUX.2``, most of its markers are not on the
grid but on single V5 cuts that the router drew (the technology LEF's
``VIA56``, a 24 x 32 nm cut under a 46 nm M6 pad):

.. list-table::
   :header-rows: 1

   * - V5.M6.AUX.2 markers
     - Run 10
     - Run 11
   * - signal vias, over cells / over macros
     - 1,806 / 163
     - 1,891 / 187
   * - supply arrays, over cells / over macros
     - 244 / 60
     - 244 / 60
   * - signal V5 cuts in the die
     - 10,450
     - 10,199

These vias meet the manual's rule, because the cut is as tall as the 32 nm M6
wire. The deck marks them because no cut edge meets an M6 line end. Sign-off
counts the rule as a stock class, but ``gcd`` draws no signal V5, so no stock
block here shows markers on router vias. The V6 and V7 markers of this record
have no such share: none of them is on a signal via.

Not checked
-----------

- The deck ran on 42 of 209 windows in each run. The markers in the other
  windows were not drawn, and the die totals above are counts of cuts, not of
  markers.
- ``make drc-markers`` sorts V6.M7.AUX.2 and V7.M8.AUX.2 only. V2.M3.AUX.2,
  V4.M5.AUX.2 and V5.M6.AUX.2 were sorted by hand with ``--rules`` for this
  record. The other stock rules (M1.S.2, LIG.S.4-5, M4.S.5 and the rest)
  were not sorted.
- The ``gcd`` build used the stock flow's open tools and is not part of the
  project. On its hierarchical GDS the deck reported two V5.M6.AUX.2 markers
  in the via cell's own coordinates, so the flat copy was used.
