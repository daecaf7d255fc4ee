Abstract against the layout
===========================

The chip places the block from its LEF abstract, so every pin and the
outline in the abstract must be exactly where the block's own layout has
them. The views check (run record Hand-off views of the routed block)
compares the abstract's pins with the RTL's ports, directions, edges and
layers only. ``make abstract-check`` runs ``scripts/check_abstract.py``,
which holds the abstract to the routed DEF and to the GDS of the same run.
``make abstract-check-damaged`` runs it on bad copies of the abstract.

How it compares
---------------

The DEF (1000 units per µm), the abstract (``DATABASE MICRONS 1000``) and
the GDS (0.25 nm) are all written from one database on a 1 nm grid. The
check therefore compares exactly, with no tolerance. LEF numbers are read as
exact decimals and the DEF and GDS integers are scaled to µm as fractions,
so a difference of one DEF unit fails. Each coordinate is taken from the
block's lower-left corner, which is the LEF coordinate plus ORIGIN, the DEF
coordinate minus the DIEAREA corner, or the GDS coordinate plus the FOREIGN
point and ORIGIN. A DEF pin shape is turned by the orientation of its
placement point and then moved to it. We wrote an eight-pin DEF with one pin
in each orientation, and the script placed all eight exactly where
OpenROAD's DEF reader put them. Every pin of the release DEF is N.

.. list-table::
   :header-rows: 1

   * - part
     - compares
     - fails on
   * - ``signal_pins``
     - each LEF signal pin with the DEF pin of that name, shape by shape
     - a name in one file only, another layer, another rectangle size,
       another position, another direction or use
   * - ``supply_pins``
     - the VDD and VSS rectangles of the LEF with those of the DEF's supply
       pins
     - any rectangle in one file only
   * - ``outline``
     - SIZE, ORIGIN and FOREIGN with the DEF's DIEAREA, and with the
       boundary box and extent of the GDS top cell
     - SIZE other than the die, ORIGIN other than minus the die corner,
       FOREIGN other than the top cell at N, a boundary or extent other
       than the outline
   * - ``gds_supply``
     - the LEF supply rectangles with the M9 straps and M9.PIN shapes of the
       GDS top cell, net by net
     - a strap or pin shape without a LEF rectangle of its net or the
       reverse, a label off its net, any M9 of the hierarchy outside the
       supply pins
   * - ``gds_signal``
     - each LEF signal pin with the pin shapes and labels of that name in the
       GDS top cell, on every metal's PIN and LABEL layer
     - a pin without its shapes or its label, a GDS pin name that is not in
       the abstract
   * - ``obstruction_width``
     - the ``DESIGNRULEWIDTH`` of every M7 ``LAYER`` statement in ``OBS``
       with the M7 minimum width of the platform's technology LEF
       (``MINWIDTH``, or ``WIDTH`` where the layer gives no ``MINWIDTH``)
     - no M7 obstruction statement, a statement without the width or with
       another one, a statement without a rectangle

The ASAP7 standard cells mark their outline on BOUNDARY (100/0), but the
block's top cell has nothing on that layer. The GDS merge reads the DEF with
the LEF/DEF layer map of the platform's KLayout technology
(``KLayout/asap7.lyt``, copied into the flow's objects folder with the same
map), whose cell outline layer is DIEAREA (235/0), so the die is one box on
235/0. The check takes every layer number from the platform's file.
The same map gives each shape the net property 1, and the check names the
GDS straps and pin shapes by that property. It does not use the DEF's
special wires. The two labels on M9.LABEL (one for each net) must each lie on
a pin shape of their own net. The 645 M9 shapes in subcells are the top
plates of the V8 via arrays, and they must lie inside the abstract's supply
pins like every other M9 shape.

The M7 width keeps the chip's detailed router from taking the 2.5 µm
obstructions beside each stripe for wide metal, which cost the stripes their
edge tracks (run record Detailed routing through the M7 stripes, Obstructions
on the master with a design-rule width). The check reads the width from the
technology LEF rather than a number of its own.

The reader accepts only the statements that the abstract uses, one to a
line, and only the DEF pin keywords NET, SPECIAL, DIRECTION, USE, PORT,
LAYER and PLACED, FIXED or COVER. An obstruction's ``LAYER`` statement may
carry ``EXCEPTPGNET``, ``SPACING`` or ``DESIGNRULEWIDTH``. Anything else, such
as a statement over two lines, a MASK or POLYGON, a PINS count that does not
match, a missing section, a missing file or a technology LEF without an M7
width, ends the check with ``FAIL read`` and exit 1.

Release layout
--------------

``make abstract-check`` on ``build/pnr/final``, whose LEF, DEF and GDS have
the SHA-256 sums of the release package of ``0670c5f`` in
``runs/handoff_manifest_1.0.tsv``. It took 5 s on one thread.

.. code-block:: text

   PASS signal_pins: 2556 LEF and 2556 DEF signal pins, 2556 LEF shapes (188 on M4, 2368 on M5); 0 only in the LEF, 0 only in the DEF, 0 on another layer, 0 of another size, 0 moved, 0 of another direction or use
   PASS supply_pins: LEF VDD POWER 21, VSS GROUND 22 rectangles; 0 pins only in the LEF, 0 only in the DEF; 0 LEF rectangles not in the DEF, 0 DEF rectangles not in the LEF, 0 of another direction or use
   PASS outline: LEF guadiana_ioc SIZE 255 BY 170, ORIGIN 0 0 (not given), FOREIGN guadiana_ioc 0 0; DEF DIEAREA 0 0 255 170; GDS top cell guadiana_ioc, boundary on DIEAREA 235/0 0 0 255 170, extent 0 0 255 170
   PASS gds_supply: VDD 21, VSS 22 M9 straps in the GDS top cell, named by their net property; 43 of 43 LEF rectangles match a strap, 43 a shape on M9.PIN; 0 straps and 0 pin shapes not in the abstract; 2 of 2 M9.LABEL texts on their own net, 0 supply pins without one; 0 unnamed and 0 non-rectangular shapes, 0 LEF supply shapes off M9; 645 M9 shapes in subcells, 0 um2 of M9 outside the supply pins
   PASS gds_signal: 2556 of 2556 LEF signal pins match their named pin shapes in the GDS top cell, 2556 carry their label (2556 labels); 0 GDS pin names not in the abstract, 0 unnamed and 0 non-rectangular pin shapes
   abstract-check: PASS (5 passed, 0 failed)

The abstract gives no ORIGIN, so the LEF default of 0 0 applies. These five
parts came before ``obstruction_width``, which the release abstract fails
because it carries no width:

.. code-block:: text

   FAIL obstruction_width: 0 of 1 OBS statements on M7 carry DESIGNRULEWIDTH 0.032, the M7 minimum width of the technology LEF (WIDTH), over 67 rectangles; 1 without it, 0 with another width, 0 without a rectangle; other layers with a width: none
   abstract-check: FAIL (5 passed, 1 failed)

``build/pnr/final`` will pass again once ``make pnr-views`` has rewritten the
abstract with the current views script.

Abstract with the M7 design-rule width
--------------------------------------

The views script now writes ``LAYER M7 DESIGNRULEWIDTH 0.032 ;`` on the M7
obstructions. We wrote that abstract from the routed database of the release
run of ``0670c5f`` into ``build/abs11/final`` (run record Detailed routing
through the M7 stripes, Obstructions on the master with a design-rule width)
and checked it against the release DEF (SHA-256 ``7b99ae96...540e7f``) and
GDS. It took 6 s on one thread.

.. code-block:: text

   make abstract-check ABSTRACT_LEF=build/abs11/final/guadiana_ioc.lef \
     ABSTRACT_DEF=build/pnr/final/guadiana_ioc.def ABSTRACT_GDS=build/pnr/final/guadiana_ioc.gds

.. code-block:: text

   PASS obstruction_width: 1 of 1 OBS statements on M7 carry DESIGNRULEWIDTH 0.032, the M7 minimum width of the technology LEF (WIDTH), over 67 rectangles; 0 without it, 0 with another width, 0 without a rectangle; other layers with a width: none
   abstract-check: PASS (6 passed, 0 failed)

The other five parts gave the same lines as on the release abstract. A
one-off copy with ``DESIGNRULEWIDTH 0.072`` failed the part with ``1 with
another width (0.072)``, and a technology LEF path that does not exist, or
``--rule-width-layer M77``, ended the check with ``FAIL read``.

Bad copies
----------

``make abstract-check-damaged CHECK_DIR=build/abstract/checks`` writes six
copies of the release abstract, runs the check on each, and runs it once more
with the GDS path pointing at a file that does not exist. It passes only if
every run exits 1 and fails exactly the planted parts. It took 26 s.

With ``obstruction_width`` came a seventh copy, ``no_width``, which takes the
width off the M7 obstruction statement. The copies must now be made from an
abstract that carries the width, or every one of them would also fail
``obstruction_width``. On the release abstract the target stops before
running any case, with ``abstract damage: ... no M7 statement with a
DESIGNRULEWIDTH`` and exit 1. We ran it on the new abstract, and every case
failed as planted. It took 31 s.

.. code-block:: text

   make abstract-check-damaged CHECK_DIR=build/abs11/checks \
     ABSTRACT_LEF=build/abs11/final/guadiana_ioc.lef

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - parts failed
     - exit
   * - ``moved``
     - ``dev_req_valid`` one M5 track (48 nm) east
     - ``signal_pins`` (moved), ``gds_signal``
     - 1
   * - ``layer``
     - ``core_clk`` on M5 instead of M4
     - ``signal_pins`` (on another layer), ``gds_signal``
     - 1
   * - ``shrunk``
     - one VDD rectangle ends one M9 track (80 nm) lower
     - ``supply_pins``, ``gds_supply`` (0.128 µm² of M9 outside the pins)
     - 1
   * - ``dropped``
     - one VSS rectangle left out
     - ``supply_pins``, ``gds_supply`` (265.2768 µm² outside)
     - 1
   * - ``wider``
     - SIZE one site (54 nm) wider
     - ``outline``
     - 1
   * - ``no_width``
     - ``LAYER M7 ;`` in place of ``LAYER M7 DESIGNRULEWIDTH 0.032 ;``
     - ``obstruction_width`` (1 without it)
     - 1
   * - ``cut``
     - a ``core_rst_n`` RECT without its last coordinate
     - none run (``FAIL read``)
     - 1
   * - ``no_gds``
     - release abstract, GDS missing
     - none run (``FAIL read``)
     - 1

.. code-block:: text

   FAIL signal_pins: ... 0 on another layer, 0 of another size, 1 moved (dev_req_valid), 0 of another direction or use
   FAIL signal_pins: ... 1 on another layer (core_clk), 0 of another size, 0 moved, 0 of another direction or use
   FAIL supply_pins: ... 1 LEF rectangles not in the DEF (VDD M9 240.72 2.151 242.32 167.869), 1 DEF rectangles not in the LEF (VDD M9 240.72 2.151 242.32 167.949), ...
   FAIL gds_supply: ... 42 of 42 LEF rectangles match a strap, 42 a shape on M9.PIN; 1 straps and 1 pin shapes not in the abstract (VSS 249.04 2.151 250.64 167.949); ...
   FAIL outline: LEF guadiana_ioc SIZE 255.054 BY 170, ... SIZE is not the die; GDS boundary is not the LEF outline; GDS extent is not the LEF outline
   FAIL obstruction_width: 0 of 1 OBS statements on M7 carry DESIGNRULEWIDTH 0.032, ... 1 without it, 0 with another width, 0 without a rectangle; ...
   FAIL read: build/abstract/checks/abstract_damaged/cut.lef:26: cannot read 'RECT  0 168.336 0.084 ;'
   FAIL read: [Errno 2] No such file or directory: 'build/abstract/checks/abstract_damaged/no_gds.gds'

In the first run of the target, the missing GDS made KLayout raise an error
that the script did not catch. The check exited 1 with a traceback and no
FAIL line, and the target failed that case as not planted. The script now
opens every input before reading it and turns a KLayout error into
``FAIL read``.

What is not compared
--------------------

- Obstructions are read for their syntax and for the design-rule width of
  the M7 statements only. The M7 stripes and the coverage of M1 to M7 are
  judged by the views check, and the M8 strap obstructions by neither.
- Antenna data, CLASS, SYMMETRY and SITE are not compared. The abstract has
  no antenna data.
- Only the GDS top cell's outline, M9 and pin and label layers are read. The
  rest of the GDS is compared with the DEF by sign-off alone. The SRAMs are
  empty cells in the GDS, so nothing of theirs is seen.
- The straps are named by their net property, with one label for each net.
  Their connection to each other through M8 is not traced.
- The check ran inside ``make signoff`` and ``make handoff-check`` from a
  clean checkout first in the run of release 1.0.1 (run record Release
  1.0.1), where it passed 5 of 5 on both. The bad copies were not made
  there.
- ``obstruction_width`` has run only on the abstract in ``build/abs11/final``
  and its copies, not inside ``make signoff`` or ``make handoff-check`` and
  not from a clean checkout. The hand-off packages of 1.0 and 1.0.1 carry
  the abstract without the width and will fail it.
- No DEF or GDS was damaged. The pin orientations other than N were tried
  on the eight-pin DEF only.
