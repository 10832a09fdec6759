Antenna margin of release 1.2
=============================

Release 1.1 passed the strict antenna deck (:doc:`antenna_top`) at the kit's
limits, but its worst ratios were 199.4 on a top-only net, 195.8 on a top net
driven by ``u_slice1`` ``cfg_rdata[10]``, 190.6 on ``cfg_wdata[30]`` of
``u_slice2`` at the gate inside the slice, and 195.9 on a net of the slice's
own. Both levels already repair with a 30% ratio margin. The router's repair
takes a driver that only a higher metal joins as protection, and the top's
router sees no antenna area through the slice abstract, so neither reaches the
nets that the strict deck finds.

The fix has two parts (``doc/physical.rst``, Antenna margin). The slice places
a diode beside every gate of a north input and every driver of a north output
before global routing. Both levels then run a diode stage after detailed
routing, which runs the strict deck at 180 and 18, puts a diode beside each
marked gate of the level and routes those nets again. The aim was every net
class at or under 180 (metal) and 18 (via) at both levels.

Runs
----

The slice was built from its cts stage of release 1.1 and the top from its
placement, with the new slice's views, with three threads throughout:

.. code-block:: text

   make eco LEVEL=pid_slice THREADS=3 NUM_CORES=3
   make final LEVEL=pid_slice THREADS=3 NUM_CORES=3
   make antenna-ratios-slice
   make views THREADS=3 NUM_CORES=3
   make eco-top THREADS=3 TOP_THREADS=3
   make final-top THREADS=3 TOP_THREADS=3
   make antenna-ratios-top

The slice's step placed 96 diodes, one at each of the 52 north inputs' gates
(``test_mode`` has three) and 42 north outputs' drivers. The slice's diode
stage found 12 gates over the bars and the top's 44, each of which got a
diode:

.. code-block:: text

   north antennas: 52 inputs and 42 outputs
   north antennas: 96 diodes
   (a) nets from the slice's inputs               18     3        195.7  iq_valid                                < 18  -
   (c) slice-only nets                            76     9        195.9  net3091                                 < 18  -
   antenna eco: 12 diodes on 12 nets
   (b) top nets driven by slice outputs           64     8        195.9  _00171_                                 < 18  -
   (c) top-only nets                             308    35        199.9  net2046                                 < 18  -
   antenna eco: 44 diodes on 43 nets

At the top, no net into a slice input and no net of the slice's own was over
the bars any more after the slice's own diodes. The slice's remaining class
(a) nets are the west inputs ``iq_valid`` and ``iq_line[1:0]``, which the north
step does not cover and the diode stage fixed.

Result
------

Both runs at the kit's limits gave 0 markers. The worst metal ratio of each
class, from the runs at 50 and 5, is:

.. list-table::
   :header-rows: 1

   * - Net class
     - Release 1.1
     - Release 1.2
   * - slice (a), nets from its inputs
     - 196.5 (``cfg_wdata[30]``)
     - 173.5 (``iq_data[25]``)
   * - slice (b), nets to its outputs
     - under 50
     - under 50
   * - slice (c), its own nets
     - 195.9 (``net3119``)
     - 174.8 (``net3258``)
   * - slice (d), clock nets
     - 108.7
     - 108.7
   * - top (a), nets into slice inputs
     - 190.6 (``net5278``)
     - 110.9 (``net2555``)
   * - top (b), nets driven by slice outputs
     - 195.8 (``_00236_``)
     - 196.4 (``_00195_``), over the bar
   * - top (c), top-only nets
     - 199.4 (``net6538``)
     - 179.3 (``net6465``)
   * - top (d), clock nets
     - 149.6
     - 134.8
   * - slice's own nets, in the top's run
     - 195.9
     - 174.8
   * - SRAMs' own layouts
     - 122.0
     - 122.0

No net of either level reached a via ratio of 5. The slice's figures of
release 1.1 came from the same targets on a copy of its final GDS and DEF.

Three nets of class (b) at the top stay over 180, so ``make
antenna-ratios-top`` fails:

.. code-block:: text

   FAIL: _00195_: metal ratio 196.4 over the bar of 180
   FAIL: _00203_: metal ratio 195.7 over the bar of 180
   FAIL: _00389_: metal ratio 195.7 over the bar of 180

Each runs from a slice's ``res_power`` output to a hold buffer in the skid
buffers' region (``hold7643``, ``hold7502`` and ``hold6764``), and each of
those got a diode. The region's rows are full of scan flops, so the legalizer
found the nearest free site 50.3, 93.0 and 114.8 um away, and the router joined
these diodes to the nets on Metal5. The gate's own wire up to Metal4 still has
no diode. The top's diodes beside the slice outputs' sinks do not help either,
because hold repair put these buffers in after them. Making the legalizer
give way beside the gate was tried with the neighbours free within 20 to 60 um
and up to three rows, with and without the cells on clock nets, and with a
bound on the displacement: it moved none of them nearer. A fix needs room for a
diode in the skid regions, or diodes placed at the slice outputs' sinks after
hold repair.

The fix that followed
--------------------

The slice now also places a diode beside the driver of each of its 56 result
outputs before global routing, so that the top's nets from ``res_*`` are
joined to a diode inside the slice below the top's own wires, whatever room
the skid regions leave. The working build's layouts of release 1.2 (runs
``r25`` and ``t40``, :doc:`base_1_2`) carry that change, the spare cells and
the IDCODE pairs. The top's diode stage still found five class (b) nets at
195.8 before its diodes, from the routed database before the stage; on the
final GDS no net of any class is over the bars:

.. list-table::
   :header-rows: 1

   * - Net class
     - Release 1.1
     - Release 1.2 (``r25``, ``t40``)
   * - slice (a), nets from its inputs
     - 196.5
     - 172.4 (``iq_data[28]``)
   * - slice (b), nets to its outputs
     - under 50
     - under 50
   * - slice (c), its own nets
     - 195.9
     - 176.1 (``u_velocity.line_out[0]``)
   * - slice (d), clock nets
     - 108.7
     - 104.0 (``clk_trunk5146``)
   * - top (a), nets into slice inputs
     - 190.6
     - 84.7 (``net8125``)
   * - top (b), nets driven by slice outputs
     - 195.8
     - 133.8 (``_00443_``)
   * - top (c), top-only nets
     - 199.4
     - 179.3 (``net2766``)
   * - top (d), clock nets
     - 149.6
     - 167.1 (``clknet_leaf_51_clk``)
   * - slice's own nets, in the top's run
     - 195.9
     - 176.1
   * - SRAMs' own layouts
     - 122.0
     - 122.0

No net reached a via ratio of 5. Both runs at the kit's limits gave no marker,
and ``make antenna-ratios-slice`` and ``make antenna-ratios-top`` passed. The
top's strict runs took 795 s at the limits and 816 s at 50 and 5. The worst
top-only net is within 0.4% of the bar of 180.

Stage times, timing and routing
-------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - grt
     - 7
     - 10
   * - route
     - 21
     - 68
   * - diode stage
     - 306, of which 270 for the deck
     - 713, of which 624 for the deck
   * - final
     - 173
     - 661
   * - strict deck on the final GDS, at the limits and at 50
     - 310 and 301
     - 658 and 736

The router left no violation after the diode stage's route at either level.
At the top its first iteration had 15, which the second cleared.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slice, route stage
     - Slice, diode stage
     - Top, route stage
     - Top, diode stage
   * - setup WNS, slow corner
     - +0.668
     - +0.668
     - -0.233
     - -0.224
   * - hold WNS, fast corner
     - +0.064
     - +0.064
     - +0.032
     - +0.032

The top's setup miss of -0.233 ns (``u_skid0.read_pointer_q[0]`` to
``u_reorder.pick_power_q[28]``, func) is there before the diode stage. It came
with the top's new placement and routing at three threads, where release 1.1's
route stage read +0.712. It was not traced further.

Determinism
-----------

The slice was built a second time from its cts stage with the final scripts.
The DEFs of its route, diode and final stages and its list of marked gates came
out byte-equal to those of the first build. The top's diode script was run a
second time on the same routed database and gate list, followed by the top's
thinning of the fill cells, and its DEF came out byte-equal to the stage's own.
Both builds ran every stage at three threads.

Failing inputs
--------------

``make antenna-strict-slice-bad`` makes the slice's summary fail on the same
four bad inputs as the top's. ``make antenna-eco-bad`` makes the diode script
fail on a gate list that names no instance, a net other than the gate's, a
line of three fields and a missing list, and checks that it writes no
database:

.. code-block:: text

   FAIL: net5675: metal ratio 250.0 over the bar of 220
   FAIL: marker of Ant.b_Metal3 at (1.065, 1.370) in pid_slice maps to no net (no instance)
   FAIL: build/antenna_slice/bad/cut.lyrdb is unreadable: unclosed token: line 83, column 24
   FAIL: build/antenna_slice/bad/missing.lyrdb is missing
   antenna eco: no instance no_such_cell
   antenna eco: _15842_/C is on net3731, the strict run gave no_such_net
   antenna eco: cannot read the line '_15842_ C net3731' of build/checks/antenna_eco_bad/line.txt
   couldn't open "build/checks/antenna_eco_bad/missing.txt": no such file or directory

The slice's first diode stage also stopped on a bad input of its own. Its GDS
was streamed with a technology file that had been written for another build
folder, so the stream found none of the cells' LEFs. The deck then gave 2,377
markers up to 519, and the summary failed on 2,063 markers that map to no
gate. The stage ran again once the technology file was written anew.

Not checked
-----------

Sign-off was not run on these layouts. The layouts were built with three
threads, where the project's defaults are eight for the slice and five for
the top.
