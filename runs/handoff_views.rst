Hand-off views of the routed block
==================================

``make pnr-views`` now writes the LEF abstract and three Liberty timing
models of the routed block into ``build/pnr/final``, and ``make views-check``
judges them. We built them on the routed block of the whole sign-off of
``9c80e7f`` (record Whole sign-off passing on a clean checkout), whose
``7_eco.odb`` and final folder were copied into a build folder of their own,
with ``PNR_THREADS=3`` and the ECO stage taken as done (``make -o pnr-eco
pnr-views PNR_DIR=...``). The views script and check are those of
``c1eef70``. The four router sessions took 28 s together and 0.8 GB at most,
and the check took 4 s. Two more runs of the target gave byte-identical
files.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - size
     - corner
   * - ``guadiana_ioc.lef``
     - 2,570,038 bytes
     - none
   * - ``guadiana_ioc_slow.lib``
     - 6,607,690 bytes
     - SS, 0.63 V, 100 C
   * - ``guadiana_ioc_typ.lib``
     - 6,605,221 bytes
     - TT, 0.70 V, 25 C
   * - ``guadiana_ioc_fast.lib``
     - 6,600,458 bytes
     - FF, 0.77 V, 0 C

Lines of the abstract: the outline, the clock pin on M4 at the west edge, a
supply pin on an M9 strap, and the first M7 obstructions. These lie between
the stripes at 0, 3.84 and 7.68 µm (each 1.248 µm wide), one M7 spacing clear
of them.

.. code-block:: text

   MACRO guadiana_ioc
     FOREIGN guadiana_ioc 0 0 ;
     CLASS BLOCK ;
     SIZE 255 BY 170 ;
     PIN core_clk
       DIRECTION INPUT ;
       ...
         LAYER M4 ;
           RECT  0 83.04 0.084 83.064 ;
     PIN VDD
       DIRECTION INOUT ;
       USE POWER ;
       ...
         LAYER M9 ;
           RECT  240.72 2.151 242.32 167.949 ;
     ...
       LAYER M7 ;
        RECT  5.12 0 7.648 170 ;
        RECT  1.28 0 3.808 170 ;
        RECT  8.96 0 11.488 170 ;

Apart from the Vt implant layers that the cells carry, the obstructions are
one rectangle over the die on each of M1 to M6, 67 on M7 and 45 over the M8
straps. The models hold 2,556 pins each. Some of their arcs, at the sharpest
edges and the lightest load (ps):

.. list-table::
   :header-rows: 1

   * - pin and arc
     - SS
     - TT
     - FF
   * - ``core_clk`` minimum period
     - 1,089.6
     - 863.9
     - 745.6
   * - ``core_clk`` insertion delay, earliest to latest
     - 264 to 351
     - 196 to 258
     - 155 to 206
   * - ``dev_req_valid`` setup to ``core_clk``
     - 177.6
     - 114.5
     - 80.8
   * - ``dev_req_valid`` hold to ``core_clk``
     - 214.8
     - 153.4
     - 120.5
   * - ``dev_req_ready`` clock-to-output
     - 622.8
     - 429.4
     - 318.6
   * - worst clock-to-output of the ``core_clk`` interfaces
     - 750.6
     - 525.9
     - 401.0

The clock-to-output arcs run from the clock pin, so they include the
insertion delay above.

The check on these files
------------------------

.. code-block:: text

   PASS lef_pins: 2556 RTL ports, 2556 signal pins; 0 missing, 0 of the wrong direction, 0 not in the RTL
   PASS lef_edges: 2556 of 2556 signal pins at the die edge, on M4 west and east, M5 north and south
   PASS lef_supplies: VDD POWER 21 shapes, VSS GROUND 22 shapes on M9; 0 with shapes elsewhere, 0 under obstructions
   PASS lef_size: LEF 255 x 170 um, DEF die 255 x 170 um
   PASS lef_obstructions: 67 M7 stripes of 20 in 60 tracks, 0 with an obstruction within 0.032 um; M1, M2, M3, M4, M5, M6, M7 obstructed outside them
   PASS lib_pins_slow: 2556 pins at 0.63 V, 100.0 C; 0 missing, 0 of the wrong direction, 0 not in the RTL
   PASS lib_pins_fast: 2556 pins at 0.77 V, 0.0 C; 0 missing, 0 of the wrong direction, 0 not in the RTL
   PASS lib_pins_typ: 2556 pins at 0.70 V, 25.0 C; 0 missing, 0 of the wrong direction, 0 not in the RTL
   PASS setup_slow: 1342 of 1342 core_clk inputs (dev_* host_* sd_*) have setup_rising arcs
   PASS hold_fast: 1342 of 1342 core_clk inputs (dev_* host_* sd_*) have hold_rising arcs
   PASS clock_to_output: 1100 of 1100 core_clk outputs with fast < typ < slow late clock-to-output (slow minus fast 193.8 to 349.5 ps)
   PASS minimum_period: core_clk 745.6 / 863.9 / 1089.6 ps; reg_clk 291.0 / 395.3 / 580.8 ps (fast / typ / slow)
   12 passed, 0 failed

OpenSTA read all three models and OpenROAD read the abstract beside the
technology LEF (one master, 2,558 pins).

Bad inputs
----------

The check was then pointed at four copies of the folder, each with one file
replaced:

.. list-table::
   :header-rows: 1

   * - replaced file
     - check failed
     - exit
   * - abstract with one more M7 obstruction over the whole die
     - ``lef_obstructions`` (67 stripes obstructed)
     - 1
   * - fast model written in one session with both corners' libraries and
       parasitics loaded (``write_timing_model -corner fast``)
     - ``minimum_period`` (``core_clk`` 1,089.6 ps in the fast model)
     - 1
   * - slow model copied in place of the fast one
     - ``clock_to_output`` (0 of 1,100 in order), ``minimum_period``
     - 1
   * - typical model missing
     - none run (``FAIL read``)
     - 1

The second row is the trap of writing the models in one session. Here the
router's model writer kept the fast clock-to-output arcs in that session
and carried only the slow minimum period over, so the check compares both.
The same writer gave identical models with and without ``set_driving_cell``
in the constraints, so we could not show that trap on this layout. The
views target still writes the models from constraints without the driving
cell. The models do include the constraints' derates.

Routing to the abstract
-----------------------

We also placed the abstract in a trial chip in OpenROAD, 274.2 by 189.2 µm
with the block 9.6 µm in from each edge, and routed four nets from chip pins
to block pins on each edge (``core_clk``, ``dev_req_valid``,
``host_req_valid`` and ``scan_en``) and 20 feed-throughs from the north to
the south edge, one on each track of stripe 33.

.. list-table::
   :header-rows: 1

   * - signal layers
     - nets routed
     - violations at the end
     - feed-throughs through the stripe
   * - M2 to M7
     - 24 of 24
     - 0
     - none, all round the block
   * - M2 to M8
     - 24 of 24
     - 0
     - none, all round the block

The chip's wires reached all four block pins, on M4 and M5 at the block's
edges, without violations. Its global router, however, sent every feed-through
round the block. With M8 available and only four feed-throughs, its guides
did cross the block in other stripes (15, 22, 30 and 46), and with the
abstract as the router writes it by default (stripes free, the rest only
where wires lie) a single feed-through also wandered off stripe 33. We have
not found out why the global router avoids the stripe under its pins, so it
has not been shown that a chip routed in OpenROAD uses the stripes.

What is unchecked
-----------------

- The target has not run inside ``make signoff`` or from a clean checkout,
  and not with the default ``PNR_THREADS`` of 8.
- The typical model reads the slow corner's SPEF. Both files hold the same
  extraction today. The models of the package are now written on sign-off's
  own extraction, which serves every corner (run record Timing models
  against sign-off).
- These models cover functional mode only. Their arcs have been compared
  with flat timing of the block on its own (run record Views against flat
  timing), not inside a chip. The package now also holds shift-mode models.
- The abstract's pin shapes are compared here with the RTL's ports,
  directions, edges and layers. The comparison with the DEF's pin shapes and
  with the GDS came later (run record Abstract against the layout).
- Sign-off's pending list no longer holds ``handoff_views``, and nothing else
  is pending in it.

Routing to the abstract, cause
------------------------------

We built the trial chip again in OpenROAD 26Q2 on the abstract of the release
run of ``0670c5f``, with the platform's tracks, the same 274.2 by 189.2 µm
die, the block at 9.6 µm, the four nets to block pins and 20 feed-throughs on
the tracks of stripe 33 (chip x = 136.336 to 137.552 µm). The script and its
variants are in ``build/m7_trial`` (``chip.tcl``, with ``crossings.py``
reading the guides), and each run took about 9 s on one or two threads. As in
the first trial, every feed-through went round the block.

The cause is in the global router, not in the abstract's geometry. For a
macro of class BLOCK the router adds extra obstructions before it derates the
gcells: the top routing layer takes every obstruction of the layer below it,
and a layer between two obstructed layers takes the overlap of their
obstructions. With M2 to M7, M7 is the top layer and inherits the M6
obstruction over the whole die, so all of M7 over the block has no capacity.
With M8 in the range, M7 inherits the overlap of M6 and M8, which is the 15
M8 strap obstructions (4.8 µm high, x = 10.32 to 252.12 µm in the block), so
every stripe is cut at every strap. A run with no overflow iterations and
congestion allowed shows it in the congestion report:

.. code-block:: text

   M2 to M7: 3 gcell columns of the stripe (x = 136.23 to 137.94 um), 299 rows each
     comment: capacity:0 usage:1 overflow:1
   M2 to M8: column x = 136.80 to 137.37 um, wholly inside the stripe opening
     capacity 0 in 15 bands, y = 15.96-20.52, 26.79-31.35, ... 167.01-171.57 um

The first of these columns lies wholly inside the stripe's opening
(136.288 to 137.6 µm), so the zero cannot come from how a gcell that is only
partly obstructed is derated. The other suspects do not explain it either.
M7 is vertical in the ASAP7 technology LEF, the block's M7 tracks land on the
chip's (9.6 µm is 150 pitches of 64 nm), and a gcell of 0.57 µm leaves a full
gcell column open inside the 1.312 µm opening.

.. list-table::
   :header-rows: 1

   * - trial (FastRoute unless named, M7 layer adjustment 0.25)
     - feed-throughs across the block
   * - as built, M2 to M7 and M2 to M8
     - 0 of 20 (0 of 4 with M8)
   * - M7 adjustment 0, M2 to M7 and M2 to M8
     - 0 and 1 of 20 (the one in stripe 1, west of the straps)
   * - block at 9.632 µm, off the chip's M7 tracks
     - 0 of 20
   * - gcell 0.72 µm instead of 0.57 µm
     - 0 of 20
   * - abstract with M6 and M8 cut open over the stripes
     - 20 of 20 in stripes 30 to 36, M7 only
   * - abstract's routing obstructions given as chip obstructions instead
     - 20 of 20 in stripes 30 to 36, M7 only, both layer ranges
   * - CUGR (``global_route -use_cugr``), M2 to M7 and M2 to M8
     - 20 of 20 in stripes 27 to 39, M7 only

The M6 and M8 cut only proves the mechanism. It would let the chip route over
the block's own M6 wires and M8 straps, so the abstract must not do it. The
abstract is correct as it is, and the fix belongs to the chip's router
settings. A chip that routes over the block in OpenROAD can either take the
abstract's routing obstructions (M1 to M8) off the master and place them as
chip-level obstructions at the block's position, or run the CUGR global
router. The M8 straps stay obstructions on M8 in both cases.

We only checked global routing. No detailed route was run on the variants,
so their violations are unknown, and the four nets to block pins were not
looked at again. The trial of the first record, with M8 and four
feed-throughs, crossed the block in four other stripes, but ours did not,
and we have not found out why. We could not set the gcell to a divisor of
the stripe pitch (0.64 or 1.28 µm), because the router takes its gcell from
the track grid and our attempt gave 0.72 µm both times. The source of the
router was read in a public copy, not the build installed here, and the
installed build was only judged by its results. The first setting was later
taken through detailed routing in the team's router, with a design-rule
width on the chip-level M7 obstructions (run record Detailed routing through
the M7 stripes).
