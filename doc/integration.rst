==========================================
sic integration notes
==========================================

1 Block
=======

``sic`` is a hardened block of IHP SG13G2, placed three times on the chip, once per carrier. Each instance is the same
GDS, LEF and Liberty. The block uses Metal1 to TopMetal1; TopMetal2 above it belongs to the chip's grid and is free
of block wiring.

2 Views
=======

``make views`` builds the views listed below from the routed database. None of them is committed; each is rebuilt
from the repository.

=====================  ==========================================  ==============================================
View                   File                                        Content
=====================  ==========================================  ==============================================
Layout                 build/views/sic.gds                         routed block with the kit's cells and macros
Abstract               build/views/sic.lef                         outline, pins, obstructions up to TopMetal1
Timing models          build/views/sic_CORNER.lib                  one per corner, each written in a session of
                                                                   its own
Netlist                build/views/sic.v                           final netlist with scan
Parasitics             build/views/sic_CORNER.spef                 extracted wiring, one per corner
Constraints            build/views/sic_MODE.sdc                    the block's SDC per mode
Power grid             build/views/sic_grid.def                    the supply nets and their pins
IR and current         build/signoff/sic/ir/                       static drop and current per supply segment,
                                                                   written by the whole sign-off run
=====================  ==========================================  ==============================================

3 Pins and edges
================

The ingest stream and clk_fe enter on the west edge, both output streams leave on the east edge, and JTAG, scan and
test pins stand on the south edge. clk_core and rst_core_n enter at the southwest corner, where the chip's clock
generator is expected. The budgets at the ports, against the mean clock arrival at the block's registers, are those
of the specification: 7.3 ns in and out on clk_fe for in_*, 3.0 ns for sym_*, 3.75 ns for res_*, 12 ns for the JTAG
pins, with tdo launched on the falling edge of tck, and 10 ns on every port in shift mode. Inputs are timed with an
sg13g2_buf_4 driver (clocks sg13g2_buf_8) and outputs drive 30 fF.

4 Supply
========

The block has one supply domain, VDD and VSS at 1.2 V. Each rail has five pins on TopMetal1 at the die edge: three on
the north edge at 1/6, 1/2 and 5/6 of the die width and two on the south edge at 1/4 and 3/4. At each tap point the
VDD pin is centred 25 um west and the VSS pin 25 um east of it, each 20 um wide. The chip's grid must connect to all
ten pins. The block meets its IR-drop limit measured from these pins; the chip's own drop up to them adds to the
block's and is the chip's share of the 2% allowed at 1.25 times the peak workload power.

Over one fully loaded window (20 users of 4 fingers) the block draws 147 mW at the typical corner, and the static
drop from its pins is 1.03% on VDD and 0.97% on VSS (whole sign-off run of layout 005c, runs/005). Current densities
stay under 46% of 70% of the technology's DC limits at 1.25 times that power.

5 Clocks and resets
===================

clk_core (133.3 MHz), clk_fe (61.44 MHz) and tck (25 MHz) are asynchronous to each other. The block's clk_core tree
has at most 3.0 ns of insertion delay; the chip balances its own clock to the block's pin accordingly. Each reset is
asynchronous, active low, and released inside the block through a synchronizer. rst_core_n and rst_fe_n may be
asserted alone in traffic (interface specification, section 8). in_ready falls through a gate, not a register,
when rst_core_n falls: the path from rst_core_n to in_ready is held to the 7.5 ns bound of the reset crossings, so
the front end sees in_ready low at the first clk_fe edge that comes later than that after the reset.

6 Test
======

The block has ten scan chains (scan_in[9:0] to scan_out[9:0]): chains 0 to 7 on clk_core, chain 8 on clk_fe and chain 9
on tck. scan_en also enables every clock gate, and test_mode bypasses the reset synchronizers. The TAP is a complete
IEEE 1149.1 controller with its own IDCODE. On a chip with several TAPs it is placed in the chip's JTAG chain or
behind the chip's TAP selector. Memory BIST is run through the TAP (interface specification, section 7).

7 Antennas
==========

OpenROAD's abstract of the block carries no antenna values. The chip must place an antenna diode beside each gate
that a block output drives, and beside each block input, before its global routing.
