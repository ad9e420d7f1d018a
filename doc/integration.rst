Integration of hjt_slice
========================

``hjt_slice`` is handed to chip integration as a routed block with its
abstract, timing models, netlist, parasitics and constraints. ``make views``
builds them into ``build/views/`` from the final layout, and checks each one
as it is written. The interface description gives the ports, the registers
and what you see at them.

Views
-----

============================================= ==============================================
File                                          Content
============================================= ==============================================
``hjt_slice.gds``                             the final layout, cells and macros merged
``hjt_slice.lef``                             the abstract: pins, supply straps, obstructions
``hjt_slice.v``                               the routed netlist, without fill, tap and decap
``hjt_slice_SS.lib``, ``_TT.lib``, ``_FF.lib`` timing models of the functional mode
``hjt_slice_SS.spef``, ``_TT.spef``,          the extracted parasitics
``_FF.spef``
``hjt_slice_func.sdc``, ``hjt_slice_shift.sdc`` the block's own constraints by mode
============================================= ==============================================

Abstract and power
------------------

The signal pins are on M4 on the west edge and on M5 on the south edge. VDD
and VSS are straps on M8 and M9, 1.6 um wide at a 10.8 um pitch, which are the
block's supply pins. The obstructions follow the block's own shapes, so you
can run your M8 and M9 straps between the block's and drop vias onto its M8
pins. Most signal pins overlap an obstruction shape of their layer, as
OpenROAD's own abstract writer also gives them, and pin access from a real top
has not been tried. The block's own static drop, fed over all its M9 pins, is
1.2% on VDD and 0.7% on VSS at the workload's power (run grid-1). The block's
limit is 2.5% for each rail, measured from its M9 pins. The drop of the chip's
grid down to those pins adds to the block's, so the chip's budget must leave
room for both.

Timing models
-------------

Each model is written with only its corner loaded, from the functional
constraints without their driving cell, so that no arc counts the driver of
the clock port. Their setup and hold arcs already include the block's
derates, but their clock-to-output arcs are nominal. You must therefore
derate the hjt_slice instances by 5% each way, as the block does, and add no
check derate. The clock ports must reach the block within 10 ps of each
other, as the interface description says, and the models include the
block's own insertion delay (about 370 ps at SS and 200 ps at FF).

The three SPEF files come from one extraction, because ASAP7 has one set of
extraction rules, and they equal the parasitics that the sign-off times. Read
the SPEF again after the SDC, because the SDC sets the port loads after the
first read.

Constraints
-----------

The SDC files are the block's own constraints. They source
``/opt/signoff/sdc.tcl``, and they count the port budgets from the mean clock
arrival only if ``::clock_tree_built`` is 1 before you read them. Twenty
outputs (match_data 62:54 and 126:118, s_axil_bresp[0] and s_axil_rresp[0])
are tied low by one cell and have no arcs. The ignored inputs (build_data and
probe_data 63:59, s_axil_awprot and s_axil_arprot) have no load.

Time the shift mode with the netlist and SPEF, using copies of the sequential
libraries without the clock gates' ``when`` condition. Otherwise OpenSTA
leaves the registers behind the gates untimed. There is no shift-mode timing
model.
