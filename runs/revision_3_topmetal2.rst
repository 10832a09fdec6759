Revision 3: the top's TopMetal2 pairs and rule TM2.bR
=======================================================

The top's supply straps on TopMetal2 are 10 um wide and come in pairs of VSS
and VDD that run side by side across the whole die. The grid laid the two
straps of a pair 3 um apart, in every layout of the top up to run ``t53`` and
in releases 1.0 to 1.3. The kit's layout rules (TopMetal2, rule TM2.bR) ask
for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel run of
more than 50.0 um, so each of the 38 pairs breaks the rule along its length:
38 markers of ``pid_top:drc:rule/TM2.bR`` at x = 919.96 um, the first at y =
18.84, 118.28 and 217.72 um, in the middle of each gap. The sign-off's DRC
passed on those layouts (``t50``, and ``t53`` with the kit's extra rules).
This record gives how the miss was shown, the fix, the checks added, and the
layout and sign-off that carry them.

The miss shown
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Deck and input
     - TM2.bR markers
     - Run
   * - The project's deck (``signoff/rules/topmetal2_wide.drc``) on the
       routed top of the grid as it is laid (the eco stage's
       ``pid_top_routed.gds``, before the pair step)
     - 38, centred at x = 919.96 um and y = 18.84, 118.28, 217.72 ...
       3,698.12 um
     - ``t54``
   * - The kit's deck with its recommended rules, table ``topmetal2``
       (``run_drc.py --table=topmetal2``; its log shows ``Executing rule
       TM2.bR``), on the same GDS
     - none
     - ``t54``
   * - The sign-off's DRC on the final top of ``t50``, with 3 um pairs; it
       runs the kit's deck, and its back-end log in ``t54`` shows the same
       ``Executing rule TM2.bR``
     - none (passed)
     - ``t50``
   * - The kit's deck, the same way, on the 12 drawn cases of ``make
       topmetal2-wide``
     - a 10 um or 5.1 um line beside a 2 um one; none on two wide lines side
       by side
     - by hand
   * - The project's deck on the same cases
     - every case as the rule states it (12 of 12)
     - ``make topmetal2-wide``

The kit's deck measures every TopMetal2 shape against the parts of TopMetal2
wider than 5.0 um, and as run here (KLayout 0.30.8) that gives no marker
where both lines are wide. The project's deck adds a check of the wide parts
against each other; its first version, without it, failed 3 of the 10 cases
that it then had, the three pairs of wide lines that must be marked.

The fix
-------

The gap is set in the top's grid (``flow/pid_top/pdn.tcl``), which is locked.
A trial with the gap set to 5.0 um there routed the top with its pairs 5 um
apart, and the sign-off's lock check, in a sign-off of the slice run
meanwhile, failed on it (``fail files: 1 of 93 locked files
are missing or changed: flow/pid_top/pdn.tcl``); the trial was taken back. The
eco stage now widens the pairs on the routed database
(``scripts/topmetal2_pairs.tcl``, after the diode step and the thin fillers):

* In each pair under 5.0 um, the inner strap, the one farther from the nearer
  of the north and south edges, moves away from its partner by the missing
  2.0 um: VSS in the 19 northern pairs, VDD in the 19 southern ones. The
  outer straps of the edge pairs stay, with the taps on them that a chip
  reaches on TopMetal2.
* The supply taps on a moved strap move with it: the three VSS taps of the
  north edge go from y = 3,691.62 to 3,689.62 um and the two VDD taps of the
  south edge from 25.34 to 27.34 um. No tap's x changes.
* The moved strap's TopVia2 arrays are taken off, and a new array is drawn at
  every crossing with a TopMetal1 strap or slice pin of its net, as many cuts
  of the grid's size and spacing as fit with 0.5 um of enclosure, filling the
  crossing on both metals. A strap that ends on a slice's pin, or crosses a
  slice's segmented pins, gets arrays of the new overlap. Before the move,
  every strap had one array per crossing, which the step checks.
* The step fails if a pair is still under 5.0 um afterwards or a tap differs
  from ``signoff/pid_top.taps.toml``, which now gives the final taps.

Lines of its log in the working build (``t54``; ``t55`` printed the same)::

    topmetal2 pairs: 76 straps, 38 pairs closer than 5.00 um
    topmetal2 pairs: VSS strap at y 3686.62 to 3696.62 moved -2.00 um: 10 cut arrays before, 10 after
    topmetal2 pairs: VSS strap at y 1996.14 to 2006.14 moved -2.00 um: 43 cut arrays before, 43 after
    topmetal2 pairs: VDD strap at y 1213.62 to 1223.62 moved 2.00 um: 43 cut arrays before, 44 after
    topmetal2 pairs: VDD strap at y 20.34 to 30.34 moved 2.00 um: 10 cut arrays before, 10 after
    topmetal2 pairs: moved 38 straps and 5 taps, with 1458 cut arrays
    topmetal2 pairs: smallest gap between the straps of a pair 5.00 um
    topmetal2 pairs: every tap where signoff/pid_top.taps.toml puts it

.. image:: ../doc/images/pid_top_rev3_topmetal2_pairs.png
   :width: 640
   :alt: TopMetal2 straps at the south edge, x 745 to 825 um: left, the pair 3 um apart as the grid lays it; right, the VDD strap moved up 2 um with its 5 x 5 TopVia2 array, 5 um from the VSS strap

The picture (``make picture-topmetal2``, from the working build's ``t54``)
shows the south edge at x = 745 to 825 um, where the grid's TopMetal1 pair
meets the edge pair: on the left the routed top as the grid lays it, on the
right the final top. TopMetal1 is blue, TopMetal2 orange and the TopVia2 cuts
black.

Two VDD straps gained one crossing each by the move, where they now reach a
slice pin segment that they missed before. Nothing below TopMetal1 changes,
and no signal is routed above Metal5, so cells, wires and timing are those of
the routed database.

Checks
------

* The top's sign-off runs the project's deck on the filled GDS as an own deck,
  item ``own/topmetal2_wide/TM2.bR``.
* ``make topmetal2-wide`` (in CI) holds the deck to 12 drawn cases: the
  space, the width and the run each just inside and just outside the rule's
  value, a pair under an inductor region, which the rule leaves out, a strap
  with a tap pin on it, and pairs whose straps differ in length or are drawn
  as two boxes.
* ``make topmetal2-wide-top-bad`` (with the own checks' bad inputs) narrows
  every gap of 5.0 um in the signed-off top's GDS to 3.0 um and requires a
  marker on each narrowed gap and none elsewhere: 38 markers on 38 gaps.
* ``check-floorplan-top`` holds the placed top's taps to the taps file with
  the inner taps 2 um nearer their edge, ``check-floorplan-top-final`` holds
  the final top to the file as it stands, and ``check-floorplan-top-bad``
  also fails on the placed top held to the file as a final one (5 taps).
* ``make tap-access`` on the filled top: every tap keeps its whole 30 um free
  to the die edge. The corridors are 19.66 um (VDD north, TopMetal2), 44.66
  um (VSS north, TopMetal1, 2 um longer), 7.34 um (VSS south, TopMetal2) and
  32.34 um (VDD south, TopMetal1, 2 um longer).

The slice draws nothing on TopMetal2 (its GDS has no TopMetal2 drawing
layer), so the rule has nothing to judge there, and its sign-off does not run
the deck.

Sign-off
--------

The layout was made twice from the same code. In a new working build
(``make views`` and ``make views-top``, runs ``r34`` and ``t54``) the slice was
rebuilt and the top laid out with the pair step, and both were signed off
there. Then ``make signoff`` ran at eight threads in a clean clone of commit
``178a1a5`` with an empty build folder and the locked files beside it (runs
``r35`` and ``t55``): the layouts took 25 minutes, the sign-off of the slice
12 and of the top 23, and the own checks with their bad inputs 19. Both final
DEFs are byte for byte the working build's. Later commits change comments,
documents and records only.

.. list-table::
   :header-rows: 1

   * - Figure, slice / top
     - before (``r32``, ``t50``)
     - this layout (``r35``, ``t55``)
   * - Verdict
     - SIGNOFF PASS, 29 / 30 passed
     - SIGNOFF PASS, 30 / 31 passed, the record compared
   * - TM2.bR at the top, the project's deck
     - 38 markers (on ``t54``'s routed top as the grid lays it)
     - none (``own/topmetal2_wide/TM2.bR``)
   * - Setup, slow corner
     - +0.993 / +0.989 ns
     - +0.993 / +0.989 ns
   * - Hold, fast corner, every mode
     - +0.108 / +0.081 ns
     - +0.108 / +0.081 ns
   * - Power, steady state
     - 25.36 / 108.38 mW
     - 25.36 / 108.38 mW
   * - Static drop (worse rail), steady state, at 1 and 1.25 times
     - 0.038%, 0.048% / 0.770%, 0.962%
     - 0.038%, 0.048% / 0.770%, 0.962%
   * - Worst current density, of the derated limit
     - 12.95% / 31.83%
     - 12.95% / 31.83%
   * - Worst TopVia2 current density at the top, VDD / VSS
     - not read
     - 6.80% / 1.97%
   * - Top's cell area, wire length
     - 223,712 um2, 1,399,787 um
     - 223,712 um2, 1,399,787 um
   * - Worst strict antenna ratio, top's own nets
     - 179.9
     - 179.9
   * - Own checks
     - all but ``check-spares-top``
     - all but ``check-spares-top`` (the same 6 cells), with
       ``check-floorplan-top-final`` and ``topmetal2-wide-top-bad`` added

The better rail moved a little: the top's VSS drop is 0.769% at the steady
state's power and 0.961% at 1.25 times it, against 0.959% at 1.25 times in
``t50``; VDD, the worse rail, is unchanged at 0.770% and 0.962%.

The worst TopVia2 array of VDD is one of the new ones, at (850.70, 323.19) um:
the moved strap now overlaps that segment of a slice pin by 5.05 um where the
grid's array had 7.05 um, so the array has 2 x 2 cuts where it had 3 x 2. It
carries 1.63 mA, 6.80% of the derated limit.

The kit's extra rules passed on ``t54``'s filled GDS, whose DEF ``t55``
equals (``make drc-extra-top``, run ``t56``, 18 minutes at four threads,
862 rules and the project's deck).

Report lines of ``t55``::

    PASS  drc          4 of 4 items passed, 1376 s
    PASS  ir           2 of 2 items passed, 753 s
    PASS  lvs          11 of 11 items passed, 917 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pid_top: 31 passed; not applicable: frozen, rebuilt, faults

and of its DRC items: ``own/topmetal2_wide: 1 rules ran``, ``gds/wires: 0
shapes of the database are missing from the GDS``, ``deck: ran 590 KLayout
rules, density``.

What stays open
---------------

* Releases 1.0 to 1.3 keep the 3 um pairs; the project's deck was not run on
  their own GDS (README, Open items and known issues).
* The pair step widens the pairs after routing, because the grid is locked.
  A grid that lays them 5 um apart would make the step find nothing to move.
* The two-step fill and the release runs were not run on this layout; nor
  was ``make fill-steps`` on the top.
