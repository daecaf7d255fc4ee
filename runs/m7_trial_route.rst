Detailed routing through the M7 stripes
=======================================

The block keeps 20 of every 60 M7 tracks free for the chip, in 67 stripes
across the whole height of the die (Guadiana-IOC integration notes, M7
reservation). The trials of the run record Hand-off views of the routed
block only global-routed a chip around the abstract. We have now taken the
same trial chip through detailed routing with ``make m7-trial`` (scripts in
``flow/trial``, committed with this record), on the abstract of the release run of ``0670c5f``. That
abstract is byte-identical to ``build/pnr/final/guadiana_ioc.lef`` here
(SHA-256 ``d9b41250...2dc4b1``). Every stage ran in the team's router through
OpenROAD commands (``set_routing_layers``, ``global_route``,
``detailed_route``) on 4 threads, and a whole run took under 3 s. A second
run of the first row into a new folder gave byte-identical DEF, guides, DRC
report and report.

Trial chip
----------

The die is 274.2 by 189.2 µm with the platform's tracks, and the block sits
at (9.6, 9.6) µm, unflipped. 9.6 µm is 150 M7 pitches, so the block's stripe
tracks land on the chip's. The chip has 16 nets from its own pins to block
pins, each chip pin facing its block pin across the margin on the same layer,
and one of two sets of feed-throughs. Each feed-through runs from an M7 pin on
the south edge to one on the north edge, both on the same stripe track.

.. list-table::
   :header-rows: 1

   * - edge
     - block pins (layer)
   * - west
     - ``csr_wdata[25]``, ``core_clk``, ``csr_wdata[13]``, ``sd_req_vpn[18]`` (M4)
   * - east
     - ``scan_out[7]``, ``scan_en``, ``scan_out[16]``, ``scan_in[10]`` (M4)
   * - north
     - ``host_req_valid``, ``host_req_data[93]``, ``host_rsp_data[157]``,
       ``host_rsp_data[470]`` (M5)
   * - south
     - ``dev_req_valid``, ``dev_req_data[43]``, ``dev_req_data[206]``,
       ``dev_req_data[467]`` (M5)

Set A (``TRIAL_FEEDS=stripe``) has 20 feed-throughs, one on each track of
stripe 33 (chip x = 136.336 to 137.552 µm). Set B (``TRIAL_FEEDS=spread``)
has 201, on tracks 0, 10 and 19 of every stripe.

The recommended setting takes the abstract's routing obstructions off the
macro and places them as chip-level obstructions at the block's position
(``TRIAL_OBSTRUCTIONS=chip``), and gives the M7 ones a design-rule width of
32 nm (``TRIAL_RULE_WIDTH=0.032``, see Edge tracks of a stripe).
``abstract_split.py`` moves the 118 rectangles on M1 to M8 out of the LEF and
leaves the implant layers on the macro. For comparison we also ran the
chip-level obstructions without the design-rule width
(``TRIAL_RULE_WIDTH=``) and the abstract as written
(``TRIAL_OBSTRUCTIONS=block``). Signal layers were M2 to M8, or M2 to M7.

.. code-block:: text

   make m7-trial TRIAL_DIR=build/m7_route2/stripe_w
   make m7-trial TRIAL_DIR=build/m7_route2/spread_w TRIAL_FEEDS=spread
   make m7-trial TRIAL_DIR=build/m7_route2/stripe_w7 TRIAL_LAYERS=M2-M7
   make m7-trial TRIAL_DIR=build/m7_route/stripe_block TRIAL_OBSTRUCTIONS=block
   make m7-trial TRIAL_DIR=build/m7_route2/edge_w TRIAL_FIXED_TRACKS="0 1 18 19"

The other rows change ``TRIAL_FEEDS``, ``TRIAL_LAYERS``,
``TRIAL_OBSTRUCTIONS`` and ``TRIAL_RULE_WIDTH`` in the same way.
``report.py`` reads the routed DEF and the router's DRC report. It checks
that every net joins its pins, and it finds each feed-through's M7 wires over
the block and their stripe and track. It also lists any shape over the block
on M7 or below, or on the cuts just above M7, that lies outside a stripe,
apart from the wire inside a block pin that it enters. Metal above that is
left to the abstract's obstructions, which the router's own check holds it
to, because a via on a stripe's edge track puts its M8 pad 11 nm beyond the
stripe.

Results
-------

.. list-table::
   :header-rows: 1

   * - obstructions, layers, set
     - nets routed
     - violations
     - feed-throughs across in stripes
     - stripes, tracks used
     - track positions used
     - shapes above M7 over the block
   * - chip with rule width, M2-M8, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 30
     - 0 to 19 except 1, 12 and 18
     - 56 on 10 nets
   * - chip with rule width, M2-M8, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 277
     - 0 to 19 except 1, 6 and 18
     - 420 on 72 nets
   * - chip with rule width, M2-M7, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 20
     - 15 of the 20
     - none
   * - chip with rule width, M2-M7, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 201
     - 0 to 2, 10, 17 and 19
     - none
   * - chip without rule width, M2-M8, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 28
     - 1 to 18
     - 51 on 9 nets
   * - chip without rule width, M2-M8, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 215
     - 1 to 18, and 0 in stripe 0
     - 70 on 14 nets
   * - block, M2-M8, A
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 35
     - 1 to 18
     - 148 on 12 nets
   * - block, M2-M8, B
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 230
     - 0, 2 to 5 and 7 to 18
     - 147 on 23 nets
   * - block, M2-M7, A and B
     - all
     - 0
     - all
     - 20 and 201 tracks
     - within 1 to 17 (A), 0, 2, 10 and 17 (B)
     - none

No run left a shape over the block outside the stripes on M7 or below. With
the recommended setting every net was routed without violations, every
feed-through crossed the block on M7 inside the stripes, and the stripes'
edge tracks were used. With M2 to M7 each feed-through stayed on one track
over the whole block. With M8 in the range, 10 of the 20 in set A and 72 of
the 201 in set B changed track over the block through short M8 jogs. With
the abstract as written, four feed-throughs of set A jogged on M8 from one
stripe to the next over the block's own tracks, between the straps, where the
abstract leaves M8 free. The wires to the block pins stay in the margin, and
only their ends lie inside the block pin that they enter.

The router did not reproduce the detour of the earlier global routes. With
the abstract as written its feed-throughs also crossed in the stripes.

Set A does not fit into stripe 33 as routed. The router spread it over
stripes 32 to 34 in every run, and with the recommended setting on M2 to M8
only 6 feed-throughs crossed on the track of their own pins.

.. list-table::
   :header-rows: 1

   * - wire (µm), chip obstructions with rule width
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
     - total
   * - M2-M8, A
     - 19.0
     - 0.1
     - 71.9
     - 187.4
     - 46.4
     - 3,672.3
     - 19.8
     - 4,016.9
   * - M2-M8, B
     - 19.0
     - 0.1
     - 57.8
     - 67.7
     - 19.5
     - 38,015.5
     - 21.2
     - 38,200.8
   * - M2-M7, A
     - 19.0
     - 0.1
     - 67.6
     - 207.9
     - 68.1
     - 3,651.8
     - 0
     - 4,014.5
   * - M2-M7, B
     - 19.0
     - 0.1
     - 57.8
     - 77.2
     - 4.3
     - 37,998.9
     - 0
     - 38,157.3

The totals are the report's sums of the DEF's wire centre lines. In the first
trials they matched the router's own totals to the micron.

Edge tracks of a stripe
-----------------------

Without the design-rule width, the router never used track 0 or track 19 of a
stripe, apart from track 0 of stripe 0, which has no obstruction to its west.
To find out why, the ``edge`` runs start four feed-throughs of set A as fixed
straight M7 wires on tracks 0, 1, 18 and 19 of stripe 33. Without the width
(``build/m7_route2/edge_n``), tracks 1 and 18 were clean, and the DRC report
gives the other two:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:feed_33_0 obstruction:
   	bbox = (136.2880, 9.6000) - (136.3200, 179.6000) on Layer M7
   violation type: Metal Spacing
   	srcs: net:feed_33_19 obstruction:
   	bbox = (137.5680, 9.6000) - (137.6000, 179.6000) on Layer M7

The abstract leaves one M7 spacing (32 nm) between a stripe's edge tracks and
the obstruction beside them. The M7 spacing table asks 72 nm next to metal
wider than 32 nm, and the router takes the 2.528 µm obstruction for such
metal. A one-off check with the obstructions left on the macro gave the same
two markers. With the abstract as written, the chip can therefore use 18
tracks of a stripe, 19 in stripe 0, which is 1,207 tracks rather than the
1,340 of the reservation.

The real neighbours of a stripe are narrow. The block's M7 wires are 32 nm
wide under both its default rule and its clock rule ``CTS_NDR_0``, and the
grid's M7 pads (the M7 layer of its V6 and V7 arrays) are 32 nm across and at
least 92 nm from a stripe. A design-rule width of 32 nm on the M7
obstructions therefore states the block's real spacing. With it on the
chip-level obstructions (``build/m7_route2/edge_w``) the same fixed wires
routed with no marker, and in the runs above the router used tracks 0 and 19
of its own accord. A hand-edited copy of the abstract with ``DESIGNRULEWIDTH
0.032`` on its M7 obstruction gave no marker either
(``build/m7_route/scratch/drw``). The abstract of 1.0 is kept unchanged, so
with it the width must come from the chip's own obstructions, as in the
integration notes' commands. The views script now writes the width into the
abstract (Obstructions on the master with a design-rule width).

Obstructions on the master with a design-rule width
---------------------------------------------------

``flow/scripts/views.tcl`` now gives the abstract's M7 obstructions the M7
minimum width of the technology as their design-rule width. The abstract
writer does not pass on a width set on an obstruction in the database (we set
one and the LEF came out unchanged), so the script edits the written LEF and
turns each ``LAYER M7 ;`` of the ``OBS`` section into ``LAYER M7
DESIGNRULEWIDTH 0.032 ;``. If it finds none it removes the abstract and
stops with an error, as it did with the pattern changed to ``M77``. The
script also reads the database named by ``VIEWS_DB`` when that is set, which
let us write the abstract of the release run without running the flow's
views stage. ``$PNR_EXE`` stands for the router named in
``tools/pnr.mk``:

.. code-block:: text

   VIEW=lef DESIGN_NAME=guadiana_ioc FINAL_DIR=build/abs11/final \
     VIEWS_DB=build/pnr/results/asap7/guadiana_ioc/base/7_eco.odb \
     M7_RESERVED_TRACKS=20 M7_RESERVED_PERIOD=60 \
     $PNR_EXE -threads 4 -no_init -no_splash -exit flow/scripts/views.tcl

``VIEWS_DB`` names the routed database of the release run of ``0670c5f``,
whose DEF is ``build/pnr/final/guadiana_ioc.def`` (SHA-256
``7b99ae96...540e7f``). With only the ``VIEWS_DB`` switch in place, the same
command wrote an abstract byte-identical to the release abstract
(``d9b41250...2dc4b1``). With ``RESULTS_DIR`` pointing at that folder
instead of ``VIEWS_DB``, the new script wrote the same abstract as with it.
The new abstract (``build/abs11/final/guadiana_ioc.lef``, SHA-256
``28b73500...d86459``) differs from the release abstract in one line:

.. code-block:: text

   65385c65385
   <     LAYER M7 ;
   ---
   >     LAYER M7 DESIGNRULEWIDTH 0.032 ;

That statement holds all 67 M7 obstructions. The abstract check passed 6 of
6 parts on it (run record Abstract against the layout). ``check_views.py``,
run by hand with the views check's arguments and the models in
``build/pnr/final``, passed 12 of 12 with the same lines as on the release
abstract.

We routed the trial chip on this abstract with the obstructions left on the
master (``TRIAL_OBSTRUCTIONS=block``), so nothing was moved to chip level and
``TRIAL_RULE_WIDTH`` played no part. The rows marked release are the release
abstract in the same setting, rerun into the same folder for comparison, and
they reproduce the block rows of Results.

.. code-block:: text

   make m7-trial TRIAL_LEF=build/abs11/final/guadiana_ioc.lef TRIAL_OBSTRUCTIONS=block \
     TRIAL_DIR=build/abs11/stripe_block
   make m7-trial ... TRIAL_DIR=build/abs11/spread_block TRIAL_FEEDS=spread
   make m7-trial ... TRIAL_DIR=build/abs11/stripe_block_m7 TRIAL_LAYERS=M2-M7
   make m7-trial ... TRIAL_DIR=build/abs11/edge_block TRIAL_FIXED_TRACKS="0 1 18 19"
   make m7-trial TRIAL_LEF=build/pnr/final/guadiana_ioc.lef TRIAL_OBSTRUCTIONS=block \
     TRIAL_DIR=build/abs11/edge_block_old TRIAL_FIXED_TRACKS="0 1 18 19"

.. list-table::
   :header-rows: 1

   * - abstract, layers, set (``build/abs11/``)
     - nets routed
     - violations
     - feed-throughs across in stripes
     - stripes, tracks used
     - track positions used
     - shapes above M7 over the block
   * - with width, M2-M8, A (``stripe_block``)
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 27
     - 1 to 11, 13 to 17 and 19
     - 40 on 8 nets
   * - with width, M2-M8, B (``spread_block``)
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 274
     - 0, 2 to 5, 7 to 17 and 19, with 0 and 19 in every stripe
     - 412 on 73 nets
   * - with width, M2-M7, A (``stripe_block_m7``)
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 20
     - 1 to 6, 8, 9, 11 to 17 and 19
     - none
   * - with width, M2-M7, B (``spread_block_m7``)
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 201
     - 0, 2, 10, 17 and 19, with 0 in 61 stripes and 19 in 57
     - none
   * - with width, M2-M8, A, tracks 0, 1, 18 and 19 fixed (``edge_block``)
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 26
     - 0 to 3, 5 to 9, 11, 13 to 15 and 17 to 19
     - 35 on 7 nets
   * - with width, M2-M7, A, tracks fixed (``edge_block_m7``)
     - 36 of 36
     - 0
     - 20 of 20
     - 31 to 34, 20
     - 0, 1, 3 to 8, 10, 12, 15, 16, 18 and 19
     - none
   * - release, M2-M8, A (``stripe_block_old``)
     - 36 of 36
     - 0
     - 20 of 20
     - 32 to 34, 35
     - 1 to 18
     - 148 on 12 nets
   * - release, M2-M8, B (``spread_block_old``)
     - 217 of 217
     - 0
     - 201 of 201
     - 0 to 66, 230
     - 0 (stripe 0 only), 2 to 5 and 7 to 18
     - 147 on 23 nets
   * - release, M2-M8, A, tracks fixed (``edge_block_old``)
     - 36 of 36
     - 2
     - 20 of 20
     - 32 to 34, 24
     - 0 to 3, 5 to 9, 11, 13 and 15 to 19
     - 20 on 4 nets

With the width on the master every run routed every net without violations,
and every feed-through crossed the block on M7 inside the stripes. The router
now takes the edge tracks by itself. In set B it used track 0 and track 19 in
every one of the 67 stripes, stripe 66 included, whose east neighbour is the
0.28 µm obstruction at the die edge. In set A it used track 19 but not
track 0, so the ``edge_block`` runs fix straight wires on tracks 0, 1, 18 and
19 of stripe 33. They routed with no marker on M2 to M8 and on M2 to M7. On
the release abstract the same fixed wires gave the two markers of the
``edge_n`` run, now with the obstructions on the master:

.. code-block:: text

   Metal Spacing M7 (136.288, 9.600) - (136.320, 179.600) net:feed_33_0 inst:u_block
   Metal Spacing M7 (137.568, 9.600) - (137.600, 179.600) net:feed_33_19 inst:u_block

A chip that keeps the abstract as it is can therefore use all 20 tracks of
every stripe, 1,340 tracks, in the team's router. No feed-through of set A
changed stripe over the block (with the release abstract four did, on M8).
Set A still does not fit stripe 33 as routed, and with M2 to M8 the router
spread it over stripes 32 to 34 with 6 feed-throughs on the track of their
own pins. A second run of the first row into ``build/abs11/stripe_block_again``
gave byte-identical DEF, guides, DRC report and report.

.. list-table::
   :header-rows: 1

   * - wire (µm), obstructions on the master with width
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
     - total
   * - M2-M8, A
     - 7.2
     - 94.7
     - 174.1
     - 39.6
     - 3,678.4
     - 20.4
     - 4,014.3
   * - M2-M8, B
     - 0
     - 76.8
     - 76.8
     - 16.3
     - 38,006.4
     - 18.6
     - 38,194.8
   * - M2-M7, A
     - 0
     - 87.2
     - 214.4
     - 66.9
     - 3,645.8
     - 0
     - 4,014.3
   * - M2-M7, B
     - 0
     - 76.8
     - 76.8
     - 4.1
     - 37,999.1
     - 0
     - 38,156.8

A chip that still moves the obstructions to chip level, for a global router
that adds obstructions of its own to a block, needs ``abstract_split.py`` to
read the new ``LAYER`` statement. It stopped at line 65385 of the new
abstract (``cannot read obstruction line``), so it now accepts
``DESIGNRULEWIDTH`` and writes the width as a sixth column of the obstruction
list. ``chip.tcl`` uses that column where it is given and
``TRIAL_RULE_WIDTH`` only for M7 obstructions without one, so the width is
set once. With ``TRIAL_RULE_WIDTH=`` and the new abstract
(``build/abs11/stripe_chip``) the chip DEF, the routed DEF and the report
came out byte-identical to those of ``build/m7_route2/stripe_w``, and the
fixed edge wires (``build/abs11/edge_chip``) routed with no marker, to the
same DEF as ``build/m7_route2/edge_w``. A copy with ``SPACING 0.1`` in
place of the width still stops ``abstract_split.py`` with exit 1.

The abstract of the port isolation ECO (``make eco-views``, the abstract of
release 1.1) differs from this one only in the implant and cell obstruction
shapes under the new buffers, and its M7 statement is the same. We ran the
three settings of set A, set B and the fixed edge tracks on it with the
obstructions on the master (``make m7-trial
TRIAL_LEF=build/lead/eco_test/final/guadiana_ioc.lef TRIAL_OBSTRUCTIONS=block
TRIAL_DIR=build/lead/m7eco/...``). They routed 36 of 36, 217 of 217 and 36
of 36 nets with no violations, and used the same stripes and track positions
as the rows ``stripe_block``, ``spread_block`` and ``edge_block`` above.

Not checked in this part:

- OpenROAD's own routers did not read the new abstract. Whether TritonRoute
  honours the ``DESIGNRULEWIDTH`` of a master's obstruction as the team's
  router does remains open, and FastRoute's inherited obstructions still
  call for the chip-level split.
- The flow's views stage (``make pnr-views``) was not run, so
  ``build/pnr/final`` still holds the release abstract without the width. The
  Liberty views of ``views.tcl`` were not run either. Their branch exits
  before the new step, and the ``VIEWS_DB`` switch was tried with the LEF
  view only.
- The fixed edge wires were tried on stripe 33 only. Set B used the edge
  tracks of every stripe, but with three feed-throughs each.
- As before, no sign-off DRC ran on a merged chip, and the trial chip has no
  cells, grid or other nets.

The report's checks
-------------------

``report.py`` was seen to fail on bad input, in ``build/m7_route/bad``. With
the M7 wire of ``feed_33_4`` in the first row's DEF moved 21 tracks east onto
one of the block's own tracks, it reported the net unconnected, one shape
outside the stripes and one feed-through not crossing, and exited with 1. The
same wire put on M6 gave the same three failures, with the shape listed
on M6. A DEF cut off before ``END NETS``, a DRC report with a line that it
cannot read, and a missing DRC report each stopped it with exit 2. The
``edge_n`` run fails it on real violations. ``abstract_split.py`` stopped
with exit 1 on an abstract with a ``POLYGON`` in its obstructions. The bad
inputs were tried before the report left metal above V7 to the router's
check, so none of them tested that change.

What is unchecked
-----------------

- OpenROAD's own routers were not run through detailed routing. The team's
  router has one global router and takes ``-use_cugr`` without effect, so
  the CUGR setting was not tried. Whether FastRoute's guides with chip-level
  obstructions route cleanly in TritonRoute remains open.
- The violations are the router's own check. The chip was not merged with
  the block's GDS, so no sign-off DRC, LVS or antenna check ran on it, and
  nothing was timed.
- The chip has no cells, no supply grid and no other nets, so the block's M9
  supply pins are unconnected and nothing competes with the feed-throughs.
- Only 16 of the block's 2,556 signal pins were reached, four on each edge.
- The edge-track spacing was checked on stripe 33 only, and the
  ``DESIGNRULEWIDTH`` copy of the abstract was edited by hand, not written
  by the views script (it has been since, see Obstructions on the master
  with a design-rule width). The block's M7 patches were not measured one
  by one.
- The runs used 4 threads only, and none ran from a clean checkout.
