Base digest of release 1.2
==========================

Release 1.3 changes only metal on release 1.2's top, so every other part of
release 1.2's layouts must come back exactly when its databases are rebuilt.
``eco/base_digest.txt`` records those layouts. For each level it holds a
SHA-256 and a shape count for every GDS layer and datatype of the final GDS, a
line for the cell hierarchy (cells, instances and their transformations) and a
line for the final DEF's components (name, master, location, orientation and
status). Shapes are listed cell by cell in sorted order, so the digest does not
depend on the file's timestamps or record order. The file was written by
``scripts/base_digest.py`` from the rebuilt release 1.2 build, whose sign-off
figures equal release 1.2's.

You check a build against it with ``make eco-digest-check`` (the build folder
is ``DIGEST_BUILD``, ``build`` by default). The check prints every line that
differs, with the recorded and the found counts and hashes, and fails on any
difference, on a missing or unreadable input and on a line of the digest that
it cannot parse.

Normal check
------------

The check of the release 1.2 build passed all 93 lines in 25 s of wall-clock
time (24.0 s in the script, one thread, 0.4 GB of memory):

.. code-block:: text

   digest: pid_top: 48 layers and the hierarchy of build/flow/pid_top/final/pid_top.gds hashed, 15.3 s
   digest: pid_top: 102511 components of build/flow/pid_top/final/pid_top.def hashed, 0.4 s
   digest: PASS: all 93 lines equal eco/base_digest.txt, 24.0 s

Writing the digest (``make eco-digest``) takes the same time, 27.5 s.

Bad inputs
----------

``make eco-digest-bad`` must see the check fail on exactly one line, so it is
run on the base itself (here ``DIGEST_BUILD`` pointed at the release 1.2
build). Both cases failed as they must:

.. code-block:: text

   differs: pid_top def placement: recorded components 102511 sha256 a79ef8c4d571891d, found components 102511 sha256 9214e018b924ff6a
   eco-digest-check rejected a top DEF with one cell moved, as it must
   differs: pid_top gds 30/0: recorded shapes 95443 sha256 e98b24650d9329db, found shapes 95443 sha256 1304ae3081302b2d
   eco-digest-check rejected a top GDS with one Metal3 shape moved, as it must

The altered GDS is written anew by KLayout, with a new date and its cells in
another order, and its 47 other layer lines and its hierarchy line still
matched, which shows that the digest does not depend on either.

A base with one RTL constant changed
------------------------------------

The IDCODE version in ``rtl/pid_idcode_fields.sv`` was changed from ``4'h1``
to ``4'h2`` in a working copy only, release 1.2's build was copied, and
``make final-top TOP_THREADS=3`` rebuilt the top. Only the top reran, from
synthesis, and it took 42 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 3
   * - placement
     - 38
   * - clock tree
     - 19
   * - global route
     - 22
   * - detailed route
     - 103
   * - antenna diodes
     - 1,224
   * - final and fill
     - 1,093

The constant was then restored. The check of that build failed on 13 of its
93 lines:

.. code-block:: text

   differs: pid_top gds 1/22: recorded shapes 32533 sha256 2dd50ea6fbfb58d0, found shapes 32379 sha256 f029309d32869890
   differs: pid_top gds 5/22: recorded shapes 97 sha256 e9dddb9dc2a74696, found shapes 125 sha256 de0549e1a132d491
   differs: pid_top gds 8/22: recorded shapes 88096 sha256 ece673825c0f27b6, found shapes 88683 sha256 a6171699a7a20e7f
   differs: pid_top gds 10/0: recorded shapes 174814 sha256 0f745acce7ec8ecd, found shapes 171118 sha256 f687306835ab7243
   differs: pid_top gds 10/22: recorded shapes 88104 sha256 655e9814ad7c460b, found shapes 89958 sha256 75cb33fedf9b1b0c
   differs: pid_top gds 30/0: recorded shapes 95443 sha256 e98b24650d9329db, found shapes 94794 sha256 cbc4d34e0723aedf
   differs: pid_top gds 30/22: recorded shapes 88495 sha256 27bf6548e4714339, found shapes 88805 sha256 cb5bb8d290baf2a8
   differs: pid_top gds 50/0: recorded shapes 33183 sha256 f0c7e21a1a674ae5, found shapes 29359 sha256 325141697c0ff14f
   differs: pid_top gds 50/22: recorded shapes 81270 sha256 dfc7c0bd92f9e5ef, found shapes 81125 sha256 8d988eac600e402e
   differs: pid_top gds 67/0: recorded shapes 20594 sha256 cd1e5091e8a7d167, found shapes 18304 sha256 c4b4a80b98737e63
   differs: pid_top gds 67/22: recorded shapes 94298 sha256 50768bccc1004c02, found shapes 93934 sha256 5dd0d00d59a5c7a0
   differs: pid_top gds hierarchy: recorded cells 305 instances 487807 sha256 85e796d1fc9f6881, found cells 305 instances 482786 sha256 1556d7d707277a54
   differs: pid_top def placement: recorded components 102511 sha256 a79ef8c4d571891d, found components 106482 sha256 5f7f0b510864499a
   FAIL: 13 of 93 digest lines differ from eco/base_digest.txt

Every slice line matched, because the slice did not rerun. In the top, the
placement moved as a whole. The DEF has 3,971 more components (4,425 more
``sg13g2_fill_2`` and another mix of buffers, inverters and hold delay cells),
and of the 10,300 logic cells that kept their names only 146 kept their place. The hierarchy line carries
the same change in the GDS. The top's routing on Metal2 to Metal5 and all fill
below TopMetal1 changed with it, the front-end fill (Activ and GatPoly,
datatype 22) included. The lines that matched hold shapes drawn inside cells that did not change
(standard cells, macros and via cells) or the top's own shapes that do not
follow the placement: the TopMetal1 and TopMetal2 grid with its fill and the
Metal1 rails.

The cause lies in synthesis. The IDCODE field unit is kept and each bit is a
tie cell, yet the changed constant gave a different netlist for the whole top
(5,118 cells instead of 5,142, area 273,971 instead of 274,303 um2). Synthesis
is repeatable: the unchanged RTL gave release 1.2's netlist exactly at three
threads, and the changed RTL gave the same netlist at three and at five. The
IDCODE pairs of version bits 0 and 1 (``bit28`` and ``bit29``) also swapped
their tie-high and tie-low cells' places, so a new value that goes through
synthesis and layout moves base layers. Release 1.3's IDCODE value must
therefore be drawn as a metal edit on release 1.2's top, never built from
changed RTL.

The thread count was not the cause either. Release 1.2's top was laid out at
five threads and these runs at three, so the top was then rebuilt the same way
from the unchanged RTL as a control. That run took 54 minutes on a busier
machine (diode stage 1,850 s, fill 1,103 s), its routed DEF equalled release
1.2's, and the check passed:

.. code-block:: text

   digest: PASS: all 93 lines equal eco/base_digest.txt, 34.7 s

.. list-table::
   :header-rows: 1

   * - Line
     - Release 1.2
     - Changed constant
     - Control
   * - ``pid_top def placement`` components
     - 102,511
     - 106,482
     - 102,511
   * - ``pid_top gds hierarchy`` instances
     - 487,807
     - 482,786
     - 487,807
   * - ``pid_top gds 10/0`` (Metal2) shapes
     - 174,814
     - 171,118
     - 174,814
   * - ``pid_top gds 1/22`` (Activ fill) shapes
     - 32,533
     - 32,379
     - 32,533
   * - lines that differ
     - 0 of 93
     - 13 of 93
     - 0 of 93

Layer comparison
----------------

``make eco-gds-compare`` compares a changed top GDS (``GDS_CHANGED``, by
default the one in ``build/flow/pid_top_eco/final``) with the base top
(``GDS_BASE``) and writes its report to ``GDS_REPORT``. It fails on any shape
that differs off the metal and via layers, on any change in the slice cells,
on the front-end fill and on any placement of a cell that is not metal only,
and lists the metal and via masks that changed with the shapes added and
removed. Via instances are counted on the layers that their cells draw. The
comparison takes 35 to 42 s on the top. An XOR was too slow for the top with
fill: flat, Metal2 alone took 412 s, and even the hierarchical XOR took 37 s
a layer.

The comparison passed on a copy of the base top with one Metal3 shape moved by
10 nm, and listed the mask:

.. code-block:: text

   masks changed: 1
     mask                    added  removed
     Metal3 30/0                 1        1
   compare: PASS: only metal and via layers changed, 1 of them

``make eco-gds-compare-bad`` moves the top's lowest logic cell east by one
site (0.48 um) and the comparison must fail. It did:

.. code-block:: text

   cell pid_top: instance sg13g2_dlygate4sd3_1 r0 *1 1835520,56700 properties [(1, 'hold7479')] only in the base
   cell pid_top: instance sg13g2_dlygate4sd3_1 r0 *1 1836000,56700 properties [(1, 'hold7479')] only in the change
   FAIL: 2 changes off the metal and via layers between ... and build/eco/gds_compare_bad/pid_top_moved.gds

On the top built from the changed constant, the comparison failed with
135,913 changes off the metal layers, both front-end fill layers differing and
the slice cells the same.

Open points
-----------

The DEF line covers the components alone. Pins, nets and special nets of the
DEF are left to the GDS lines. Shapes are counted per cell definition, so a
change in a cell that is placed many times counts once. Both scripts read the
whole GDS in one thread.
