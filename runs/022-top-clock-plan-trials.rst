Top clock plan: trials at the tree stage and at global route
============================================================

Each trial rebuilt the top from run 019's placement (identical to run 020's,
the build of release 1.0) through the tree stage and global routing, in a
work tree of its own, at seven threads on CPUs 8 to 14 (trial A at eight on
CPUs 0 to 7). The spread is read by ``scripts/clock_skew_map.sh`` with a
global route made in its session; the timing figures come from one openroad
session a mode and corner on global-route parasitics with the sign-off
constraints (a probe, not sign-off). Release 1.0's top read by the same
probe at the same stage is the reference. The cause that the trials address
is in run 021.

Trial A: tree builder settings (stopped at the tree stage)
----------------------------------------------------------

The tree builder's own options, without its wire repeaters after balancing:
``-sink_clustering_enable -obstruction_aware -balance_levels``. The builder
made the same H-tree over the whole core (the same segment lengths, 163
leaves): obstruction awareness is already its default, and this version
reports ``-balance_levels`` as obsolete. Without the repeaters the net from
the clock port to the clock muxes kept its whole length, and the partition
pins read 423 to 444 ps at SS against a target of 306 ps. The trial was
stopped; it changes no cause named in run 021.

Trial B: the clock plan with the builder's tree on the root net (stopped)
--------------------------------------------------------------------------

``flow/mfp_top/clock_plan.tcl`` before the tree builder: a root buffer where
the centre channels cross, fed by the core clock mux; a trunk of BUFx24
every 45 um along the horizontal channel to a tap at the median place of
the west column's registers (1,773 sinks, 4 repeaters) and of the east
column's (1,298 sinks, 5 repeaters); a third tap for the 14 registers in
the channels. The tree builder built one local tree under each tap, but
also an H-tree on the root net, whose three sinks stand up to 230 um apart:
the taps read 452 to 461 ps at FF and the registers' mean 719 ps at SS, 130
ps more than release 1.0's. The centre tap had been placed at its
registers, 150 um from the root, with no repeater on the way. The trial
stopped in the new chain step, on a top scan port count that was wrong (the
top has 46 scan ports and six chains of its own).

Trial B2: the clock plan as committed in d03b853
------------------------------------------------

Trial B with three changes: the builder's cells on the root net come off
again after it runs (four cells), the centre trunk runs down the vertical
channel with its repeaters (three), and the chain step walks the top's six
chains. The flow of commit d03b853 is this trial's with comments added.

At the tree stage, on global-route parasitics at FF, the taps read west
386.2, centre 364.3 and east 396.7 ps, and took 1, 2 and 0 delay buffers.
No leaf was more than one step (19 ps) early after that, so none was
delayed. The partition pins took 1, 2, 1 and 1 buffers towards the register
mean at SS less the partition's insertion, the ring tree 4, the port
registers none. The six top chains were stitched again in clock order, on
46 to 88 leaves each, with the same lengths (799 and 798 flops); 227
buffers that a repair had put on the old hops lost their loads and were
removed. The one clone made was of a tree builder's wire repeater on the
clock port's net. The tree stage took 25 min (22 min in release 1.0).

clk arrival over the top's 3,860 registers (ps):

=====================  =====  =====  =====  ==========
                       p10    p50    p90    p10 to p90
=====================  =====  =====  =====  ==========
FF, release 1.0 routed 329.3  350.1  383.5  54.2
FF, B2 tree stage      392.8  399.7  405.7  12.9
FF, B2 global route    394.6  401.4  407.0  12.4
SS, release 1.0 routed 514.3  552.2  568.9  54.5
SS, B2 tree stage      636.4  646.4  678.5  42.1
SS, B2 global route    638.9  648.4  681.1  42.2
=====================  =====  =====  =====  ==========

The picture ``runs/skew-022-grt-FF.png`` shows the B2 top at global route
on the same scale as run 021's. The latency is 50 ps longer at FF than
release 1.0's: the mux now drives 45 um of wire to the root buffer, and
every register passes a trunk of three to five repeaters. At SS the
configuration copy's 780 registers behind its five clock gates (ICGx1, RVT)
arrive 20 to 35 ps after the rest, while at FF they match: the gate's delay
grows more from FF to SS than the buffers' do. The spread goal is set at FF;
at SS this costs setup only on paths out of those registers.

Hold buffers in the database after global routing: 940 (release 1.0:
3,634 after the tree stage and 4,181 after global routing). Global route
overflow 0 on every layer, wirelength 361,182 um (release 1.0: 360,869).

The probe at global route, B2 against release 1.0 (ps):

===========  =========  =========  =========================
mode, corner  B2         1.0        worst endpoint in B2
===========  =========  =========  =========================
func SS setup  -21.9     -12.5      u_sequencer/out_pixels[94], from m_axis_tready
func FF hold   +2.1      -2.4       u_ingress/entry[1][67]
shift FF hold  -42.2     (not read) u_ring_node/u_acknowledge_sync/stage1
===========  =========  =========  =========================

The setup miss is the m_axis_tready input path into the sequencer's output
register, whose budget counts from the register nearest the mean; in release
1.0 the same endpoints read -12.5 ps at this stage and the threshold-voltage
ECO after routing took them to +32.5 ps in sign-off. Hold in shift mode is
left to the buffer ECO, as in release 1.0 (225 buffers there). In the flow's
own mode, which times the scan ports at the clock edge at 1 GHz, scan_out[5]
misses by 120.6 ps after the new order, whose last flop now stands far from
its port; sign-off does not time that path so (a false path in func and
bist, a 2 ns budget in the scan modes).

Decision
--------

B2 goes to detailed routing: its spread at FF is within the goal by a wide
margin and its hold buffers at global route are a quarter of release 1.0's,
with no overflow. The routed result is run 023.
