Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` holds a placed database and its level's
``config.mk`` to the floorplan and scan targets: die and core as configured,
routing layers M2 to M6 (partition) or M2 to M7 (top), supply pins on M6 in
the partition, every pin on its edge, the SRAM pairs (MY beside R0, a pin
channel of 9 to 11 um, four flush with each of the north and south core
edges), utilization 54% within 2 points, and at the top the 2 x 2 grid in R0
with channels of at most 12 um, the keep-out (placement blockage, routing
blockage on M1 to M9, no cell and no supply wire inside) and the register
files below it. Every flip-flop must be a scan flop unless it matches
``MFP_SCAN_EXCLUDE``, and no scan flop may. Chains are not stitched yet, so
the check asserts that every SI still takes its own flop's QN; with
``MFP_CHAINS`` set it traces the chains from scan_in and checks their count
and balance.

First top floorplan
-------------------

The check failed the first top floorplan in two ways::

    FAIL TAP_TAPCELL_ROW_1022_3_9472 lies in the keep-out
    FAIL channel between the columns is 12.012 um
    check_floorplan mfp_top: 140469 checks, 633 failed

The rows ran through the keep-out, and tapcell filled them with 380 taps and
252 endcaps. The macro script now ends every row at the keep-out before taps
are inserted. The channels came out over 12 um because the second column was
rounded up to the site grid and place_macro then moves a block by up to one
track. The second column and row are now derived from the first, rounded
down, with an 11.9 um target.

==================  ===========  ===========
Run                 failed       checks
==================  ===========  ===========
first floorplan     633          140,469
after both fixes    0            142,610
==================  ===========  ===========

Bad input
---------

``tests/cases/check_floorplan/turned_sram.tcl`` turns the first mirrored SRAM
of the placed partition to R0, so that its pins face away from the channel.
``make -f flow/flow.mk check-floorplan-cases`` writes that database and
requires the check to fail on it::

    FAIL south pair u_strip_buffer/g_bank\[0\].u_sram/u_macro, u_strip_buffer/g_bank\[1\].u_sram/u_macro is R0, R0, not MY, R0
    FAIL south pair ... has a pin channel of -6.72 um, not about 10
    check_floorplan mfp_plane: 4612 checks, 2 failed

The same check passes the unchanged database (4,612 checks, 0 failed).

Not checked yet: chain count and balance (no chains exist), bump sites (not
modelled in the database), and the routing layers of wires, since nothing is
routed.
