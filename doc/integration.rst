Integration notes for the FSST predicate engine
===============================================

``fsst_engine`` decodes one FSST-compressed string column and tests one
string predicate on every row while it decodes. It is a flat ASAP7 block
with its SRAMs inside, and the chip places 32 copies, one per scan lane.
Each copy takes its column on the 128-bit ingest stream from the scan DMA
and sends match flags and expanded strings to the projection unit, which
abuts its south edge. What the ports do is specified in *Interface of the
FSST predicate engine*.

Revisions
---------

Two revisions are delivered. They share the outline, pins, power grid,
clock tree, macros and function, so either one drops into the same place in
the floorplan. Only the timing views, the netlist, the parasitics and the
GDS differ.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Revision
     - ``clk_core``
     - Use
   * - base
     - 869.6 ps (1.15 GHz)
     - With HBM3E parts of the 9.2 Gb/s bin. It is the routed database that
       the flow builds.
   * - ECO
     - 833.3 ps (1.20 GHz)
     - Once the 9.6 Gb/s bin is qualified. It is the base database after the
       timing ECO rounds, which swap threshold voltages in place on at most
       4% of the standard cells and never touch the clock tree or a wire,
       so its routing is the base's. In the current build the base read
       -4.0 ps at 833.3 ps, and the rounds swapped 8 cells to SLVT for
       +3.9 ps.

``clk_reg`` runs at 200 MHz in both. Do not mix the views of the two
revisions: the ECO's Liberty model only holds for the ECO's netlist and
GDS.

Outline and notch
-----------------

The outline is an L. The bounding box is the die that the tools see, and
its northeast corner is a notch that belongs to the dictionary decoder's
SRAM stack. The figures below are those of the frozen netlist in *Specification
of the FSST predicate engine*, section Outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Bounding box
     - 233.280 x 155.520 µm
   * - Notch at the northeast corner
     - 93.312 x 77.760 µm, from (139.968, 77.760) µm to the box corner
   * - Area of the L
     - 29,023.8 µm²

The notch holds no rows, no straps and no pins, and the block keeps a
routing obstruction over it on M1 to M9. The LEF abstract is the bounding
box with every layer from M1 to M9 obstructed over the whole block, the
notch included. A tool that reads the abstract alone therefore keeps other
cells and wires out of the notch. You place the decoder's SRAM stack in the
notch as a separate macro, so your placement check must allow that overlap
with the abstract.

Pins
----

All signal pins lie on the west and south edges. The north edge, the east
edge and both edges of the notch carry none. Neighbouring pins alternate
between the two layers of their edge.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layers
     - Pins, in order
   * - West
     - M4, M6
     - From south to north: register port, ``rst_reg_n``, ``rst_core_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, then
       ``clk_reg`` and ``clk_core`` at mid-height, then the ingest stream
       (236 pins)
   * - South
     - M5, M7
     - East of the SRAM row, from west to east: the expanded-string stream,
       then the match-flag stream (397 pins)

The south-edge order is the one agreed with the projection unit and is
given bit by bit in *Interface of the FSST predicate engine*, section
South-edge pin order. In short, each byte lane k from 0 to 31 is
``xs_data[8k]`` to ``xs_data[8k+7]`` followed by ``xs_keep[k]`` and
``xs_end[k]``, then ``xs_page_end``, ``xs_valid`` and ``xs_ready``, then
``mf_data``, ``mf_count``, ``mf_page_end``, ``mf_valid`` and ``mf_ready``.
The exact pin positions are those of the LEF abstract of your revision.

Clocks and resets
-----------------

``clk_core`` drives the whole core, and ``clk_reg`` only the register port
and its side of the two handshakes. They are asynchronous to each other.
Every core port register sits on the ungated part of the tree, near the
mean clock arrival, so the port budgets below count from that mean.

The Liberty models give each clock's insertion delay at their corner as its
minimum and maximum clock tree path. The project's own check,
``make port-skew``, reads the insertion delay of every register and the
distance of each port register from the mean at SS and FF, against 41.7 ps
(5% of 833.3 ps). On the signed-off databases (both revisions share the
tree) it read:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, registers
     - Mean
   * - ``clk_core``
     - SS
     - 185.2 to 264.7 ps (9,498 registers)
     - 221.0 ps
   * - ``clk_core``
     - FF
     - 110.3 to 159.3 ps
     - 133.0 ps
   * - ``clk_reg``
     - SS
     - 88.9 to 89.6 ps (647 registers)
     - 89.3 ps
   * - ``clk_reg``
     - FF
     - 54.5 to 54.9 ps
     - 54.7 ps

These figures start at the clock port. Sign-off counts the clock port's
driving cell as well, and read the port-register skew of ``clk_core`` in
the functional mode as 20.1 ps at SS, 19.1 ps at TT and 20.3 ps at FF (limit
43.5 ps in the base, 41.7 ps in the ECO revision); no port register sits
behind a clock gate.

Both resets are active low and asynchronous at the pin. Each enters only
its own domain's three-flop synchronizer. Hold each reset low for at least
80 ns (16 periods of ``clk_reg``), alone or together and in any order.
While a domain is in reset its ports accept and offer nothing.

Port budgets
------------

Each budget is the share of the period that lies outside the block, in
both directions, counted from the mean clock arrival at the block's port
registers. The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each
input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Share
     - Base (869.6 ps)
     - ECO (833.3 ps)
   * - ``ing_`` from the scan DMA
     - 45%
     - 391.3 ps
     - 375.0 ps
   * - ``mf_`` to the projection unit
     - 40%
     - 347.8 ps
     - 333.3 ps
   * - ``xs_`` to the projection unit
     - 35%
     - 304.3 ps
     - 291.7 ps
   * - ``reg_`` on ``clk_reg``
     - 2.5 ns of 5 ns
     -
     -

The projection unit abuts the south edge, so the ``xs_`` and ``mf_`` wires
between the two blocks are short. Its input paths from those pins to its
first registers must fit in the budgets above, with its clock at the same
mean arrival as this block's port registers. Every output comes straight
from a flop, and every input lands in a flop except ``mf_ready`` and
``xs_ready``, which drive the load enables of their output buffers.

Power
-----

``VDD`` and ``VSS`` enter on the vertical M9 straps of the block's mesh,
which are the supply pins of the abstract. Each rail has a strap every
6.48 µm, and the mesh below them runs horizontally on M8. No strap lies in
the notch.

The static IR-drop analysis of the block feeds each rail at bump sites on
M9. The sites lie in rows 50 µm apart from y = 25 µm, and 25 µm apart along
a row from x = 25 µm, ``VDD`` and ``VSS`` in turn, so each rail has its own
50 µm array. A site whose centre lies in the notch is left out, which leaves
13 ``VDD`` and 10 ``VSS`` sites. Each site is a 16 µm pad joined to every M9
strap of its rail under it, with a feed point every 2 µm of the overlap:
233 feed points for ``VDD`` and 196 for ``VSS``. The table of sites is in
*Specification of the FSST predicate engine*, section Power grid. If your
bumps or your grid above the block differ from this, the block's figure
does not hold for your chip.

The SRAM figures added to their Liberty power in the analysis are 2.0 mW
for each 256x64, 1.2 mW for each 256x32 and 0.4 mW for each 64x28 macro;
with them the SRAMs draw 4.4 to 5.2 mW each. The block's limit is a static
drop of 3% on each rail, and the drop in the block adds to the drop in the
chip's grid above it, so your budget for the chip grid is what is left of
the chip's limit.

Release 1.0's grid did not meet that limit: 3.21% (22.5 mV) on ``VDD`` and
4.17% (29.2 mV) on ``VSS``, both at SRAM supply pins that had no site of
that rail over them. The fourth grid, in the floorplan since then, clears
the standard-cell rows from the gaps between the macros of each macro row
and runs each SRAM pin strap on M8 from the row's first macro to its last,
so that an SRAM draws on the sites over its neighbours; the supply sites
are the ones above. Sign-off's static analysis of the signed-off base reads
2.013% on ``VDD`` and 2.447% on ``VSS`` at 91.2 mW, and of the ECO database
2.087% and 2.535% at 94.2 mW. A chip grid that feeds the M9 straps between
the sites lowers these figures; that has not been analysed.

Views
-----

``make views`` builds the views of both revisions from their routed
databases, under ``build/views/base/`` and ``build/views/eco/``. The GDS
of each revision is a build product of its own (``build/fsst_engine/gds/``
and ``build/fsst_engine_eco/gds/``, ``6_1_merged.gds``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``fsst_engine.lef``
     - Abstract: bounding box, signal pins on their edges and layers,
       ``VDD`` and ``VSS`` on the M9 straps, M1 to M9 obstructed over the
       whole block
   * - ``fsst_engine_ss.lib``, ``fsst_engine_ff.lib``
     - Timing models at SS (0.63 V, 100 °C) and FF (0.77 V, 0 °C) in the
       functional mode
   * - ``fsst_engine.v``
     - Netlist without fill, decap and tap cells
   * - ``fsst_engine_ss.spef``, ``fsst_engine_ff.spef``
     - Parasitics of the routed block. The kit has one set of RC rules, so
       both files hold the same extraction.
   * - ``fsst_engine_func.sdc``, ``fsst_engine_shift.sdc``
     - Constraints of the functional and the scan shift mode at the
       revision's period, written out by the timer with the reference
       register of each port budget named

Each model is written in a session that loads its corner alone, because
with two corners loaded the fast model takes the slow clock-to-output. The
models come from constraints without ``set_driving_cell``, which would add
the clock port's driver into every arc, and without the source latency.
They carry no OCV derate: apply your own 5%, as the block's sign-off does.

The build compares the abstract and the SS model with the database they
came from: the outline, each pin's layer and shape, the notch obstruction
on M1 to M9, and the ``clk_core`` to ``mf_valid`` arc of the model against
the routed path at the same load. It fails on any difference.

Estimates and open items
------------------------

- The SRAMs have only typical timing views. Their delays are derated by 10%
  each way in place of 5%, and every figure that passes through an SRAM is
  an estimate. Their power is the Liberty figure plus the specification's
  macro figure, so the IR drop is an estimate too.
- Neither revision of the current power grid is signed off, and no views
  of it have been written. The views of the build at ``24e5269`` passed
  sign-off (the base at 869.6 ps and the ECO database at 833.3 ps), but
  their GDS breaks M9.L.1 at four V8 cuts near (8.7 to 9.0, 2.14) µm, so
  they are not for use. The grid at ``7e94891`` no longer places them;
  its layout has not yet been routed to the end (``runs/grid-rebuild.rst``).
- Outside the kit deck's windows, the supply shapes of M1 to M7 are
  checked for spacing to each other and for landing on their net's metal,
  but not for width, area or via enclosure.
- The worst hold endpoint holds by 0.7 ps at FF, less than the 4 to 6 ps by
  which a block's hold can read worse in flat timing at the top. Time hold
  across the block's boundary flat, or allow for it.
- The abstract is rectangular. It carries no rectilinear outline for the
  notch.
- The models carry no OCV derate, and both SPEF files hold one extraction.
