Where the top's clock skew arises (release 1.0)
===============================================

``scripts/clock_skew_map.sh`` (commit 04e5e23) read the routed top of run 020,
the build of release 1.0, with its SPEF, one corner a session in func mode:
the clk arrival at each of the top's 3,860 registers and at the output of
every tree cell on the way to it. ``scripts/clock_skew_map.py`` sums it up.
The same reading of the tree database (``4_cts.odb``) at placement
estimates, with the clock wires at M5's figures as the flow builds the
tree, gives the comparison. The final database read is byte-identical to run
020's (``cmp``).

Spread
------

=====  ==========  ==========  ==========  ==========
       p10 (ps)    p50 (ps)    p90 (ps)    p10 to p90
=====  ==========  ==========  ==========  ==========
FF     329.3       350.1       383.5       54.2
SS     514.3       552.2       568.9       54.5
=====  ==========  ==========  ==========  ==========

Minimum and maximum at FF: 277.6 and 439.4 ps. The eight register files'
write clocks arrive at 366.5 to 418.8 ps and the four partition pins
(with the partition's own insertion) at 332.0 to 339.7 ps.

By branch
---------

The picture ``runs/skew-020-FF.png`` shows each register at FF, blue 60 ps
before the median, red 60 ps after. The west column, which holds two thirds
of the registers, arrives early; the east registers and the register files
arrive late. By the tree's level-3 branches at FF (registers, mean, p10,
p90)::

    clkbuf_3_1_0_core_clk_regs                 255   294.2   280.9   309.1   ( 35.7, 113.3)
    clkbuf_3_0_0_core_clk_regs                 444   325.1   285.8   340.1   ( 19.6, 174.5)
    (no level-3 buffer)                        780   341.8   337.7   345.3   ( 22.0, 118.7)
    clkbuf_3_3_0_core_clk_regs                 321   347.6   345.1   350.4   ( 23.9, 154.3)
    clkbuf_3_4_0_core_clk_regs_clone_43078     124   349.1   345.5   353.5   (386.4,  93.7)
    clkbuf_3_2_0_core_clk_regs                 283   349.8   345.1   355.8   ( 14.9, 173.2)
    clkbuf_3_2_0_core_clk_regs_clone_43076     129   361.2   359.7   363.8   ( 24.8, 184.8)
    clkbuf_3_3_0_core_clk_regs_clone_43077     343   365.1   363.0   367.1   ( 13.1, 186.7)
    clkbuf_3_7_0_core_clk_regs                 558   379.7   372.7   384.3   (440.7, 129.8)
    clkbuf_3_6_0_core_clk_regs                 255   382.8   379.4   385.0   (398.7, 135.8)
    clkbuf_3_4_0_core_clk_regs                  82   385.3   377.9   390.5   (402.1,  70.1)
    clkbuf_3_5_0_core_clk_regs                 286   401.9   372.2   423.7   (387.5,  39.1)

The 780 registers without a level-3 buffer are the configuration copy's,
behind its five clock gates.

By stage
--------

What each kind of stage adds, from the previous stage's output to its own,
on average over all registers, over the earliest tenth and over the latest
tenth, at FF (ps, with the stages a register passes in brackets)::

    stage                               all          early           late late-early
    root mux                    78.4 (1.00)    78.4 (1.00)    78.4 (1.00)        0.0
    clone                       23.8 (0.46)     0.0 (0.00)    19.2 (0.21)       19.2
    leaf delay                   6.4 (0.34)     5.6 (0.20)     0.0 (0.00)       -5.6
    tree repeater               31.4 (0.62)     0.0 (0.00)    81.1 (1.22)       81.1
    tree delay buffer            3.3 (0.22)     0.0 (0.00)     0.0 (0.00)        0.0
    leaf buffer                 27.0 (0.96)    33.0 (1.00)    34.2 (1.00)        1.2
    root buffer                 34.7 (2.00)    33.7 (2.00)    33.7 (2.00)        0.0
    tree buffer                149.1 (5.48)   142.5 (6.00)   152.4 (6.00)       10.0
    wire to the register         1.7 (1.00)     1.9 (1.00)     1.9 (1.00)        0.0

The late tenth owes 81 ps to the tree builder's wire repeaters, inserted
after it had balanced the tree, and 19 ps to the flow's clones of overloaded
drivers; the tree buffers add 10 ps more. The paths show why. The tree
builder laid one H-tree over the whole core, whose branch points fell on
the partitions and were legalized into the channels. For the late east
registers, four branch points stand one above the other in the vertical
channel at x = 202 um, the path running up to y = 217 um and back down to
y = 99 um, and two long wires follow, to a repeater in the south channel
(+57 ps) and from there to a clone beside the register files (+92 ps)::

    u_test_ctrl/u_core_clock_mux/u_mux          (202.6, 107.9)    78.4
    clkbuf_1_1_0_core_clk_regs                  (202.1, 141.9)   131.2
    clkbuf_1_1_1_core_clk_regs                  (202.1, 187.8)   155.0
    clkbuf_2_2_0_core_clk_regs                  (202.1, 217.5)   175.9
    clkbuf_2_2_1_core_clk_regs                  (202.1, 171.6)   197.0
    clkbuf_3_5_0_core_clk_regs                  (202.1, 133.8)   230.0
    clkbuf_4_10_0_core_clk_regs                 (202.1,  98.7)   251.6
    wire7462                                    (264.1,  10.7)   308.7
    wire7461_clone_43072                        (405.1,  22.5)   400.4
    clkbuf_leaf_150_core_clk_regs               (406.9,  31.7)   421.9

For a register in the middle of the west column, a branch point at
x = 178 um is followed by 146 um of wire to x = 32 um (+89 ps), while its
neighbours' branch runs straight along the horizontal channel with a buffer
every 23 to 46 um and arrives 70 ps earlier.

Placement estimates against the routed tree
-------------------------------------------

The tree at placement estimates (clock wires at M5's figures) reads 21 ps
later than routed at FF (median of the differences; 38 ps at SS), but not
evenly: the difference runs from -11 ps on the west branch ``clkbuf_3_1_0``
to -58 ps on the east clone ``clkbuf_3_4_0..._clone_43078`` at FF (-24 to
-81 ps at SS). Branches with long wires read later at the estimates than
they route. The flow's balancing steps, which read the estimates, therefore
delayed the wrong leaves by up to 47 ps, and its hold repair at the tree
stage, which inserted 3,634 of the 4,437 hold buffers, padded paths against
a skew that the routed top does not have, while the skew it does have came
from the long wires that the estimates read too slow.

Cause
-----

One H-tree over a core whose registers stand in two columns 380 um apart,
with the partitions between them: branch points legalized off the tree's
geometry, long wires repeated after balancing, clones after that, and a
balance judged on estimates that rank the long-wire branches wrongly. The
fix taken (run 022) plans the distribution from the registers' places and
judges it on global-route parasitics.
