Checks after global placement
=============================

``flow/checks.tcl`` runs on the partition after global placement (CI) and can
run on any later stage. It reads the committed SDC again and fails on any
warning or error that reading gives, runs check_setup for unconstrained
endpoints, unclocked registers, loops and generated clocks, requires every
macro to be fixed, inside the core, on the manufacturing grid and clear of
every other macro, and requires every supply pin to be on a supply net after
global_connect and both VDD and VSS to pass check_power_grid (grid only
before legalization, every instance after it).

Each failure was provoked once on the partition:

============================================  ====================================================
Fault                                         Result
============================================  ====================================================
SDC names a port bc_valid_out                 ``FAIL sdc: [WARNING STA-0366] port 'bc_valid_out' not found.``
px_* left out of the output delays            ``FAIL check_setup: Warning: There are 8 unconstrained endpoints.``
one SRAM moved 30 um onto its neighbour       ``FAIL macro ...g_bank\[1\]...: overlaps ...g_bank\[0\]...``
cells checked before global_connect           ``FAIL supply: place992/VSS not on a GROUND net``, and ``PSM-0069`` on both nets
============================================  ====================================================

The overlap ran on the real partition, the others on a stand-in partition
body (eight SRAMs and some arithmetic) while the RTL was being written. The
unchanged partition passes at 3_3_place_gp and at 3_place.

``make -f flow/flow.mk flow-ci`` ran from an empty build folder in a copy of
the tree in 16 min 41 s at four threads, on a machine shared with other jobs:
partition synthesis, placement with both checks, the floorplan check and its
bad case, the early sign-off run on the placed partition, its clock tree and
views, the top's synthesis and its early sign-off run. All passed.
