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
  extraction today.
- The models cover functional mode only, and their arcs have not been
  compared with flat timing of the block inside a chip.
- The abstract's pin shapes are compared with the RTL's ports, directions,
  edges and layers, not with the DEF's pin shapes, and the abstract is not
  compared with the GDS.
- The row ``handoff_views`` still stands in ``signoff/pending``.
