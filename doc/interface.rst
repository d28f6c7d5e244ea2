Interface specification
=======================

Treviso-MFP takes an RGB-D video stream, splits every pixel between the two
focal planes nearest its depth, warps each of the four plane images by its own
affine pose correction and magnification, and sends the four warped images out
on one time-multiplexed stream. This page defines everything that can be seen
at the ports of ``mfp_top`` and of the partition ``mfp_plane``, and the
registers of the configuration ring. It is complete enough to build a
reference model and a testbench from. Numbers that verification needs are
given here once.

Ports of mfp_top
----------------

=================  ====  =====  =========  ==================================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ==================================================
clk                in    1                 core clock, 1.0 GHz
rst_n              in    1      async      core reset, active low
s_axis_tdata       in    96     clk        two source pixels, see Pixel formats
s_axis_tvalid      in    1      clk        AXI4-Stream valid
s_axis_tlast       in    1      clk        high on the 64th beat of a source band row
s_axis_tuser       in    1      clk        high on the first beat of a frame
s_axis_tready      out   1      clk        AXI4-Stream ready, driven from a register
m_axis_tdata       out   128    clk        four output pixels of one plane
m_axis_tdest       out   2      clk        plane number of the beat
m_axis_tvalid      out   1      clk        AXI4-Stream valid
m_axis_tlast       out   1      clk        high on the 24th beat of every burst
m_axis_tuser       out   1      clk        high on a plane's first beat of a frame
m_axis_tready      in    1      clk        AXI4-Stream ready
ring_clk           in    1                 ring clock, 100 MHz, asynchronous to clk
ring_rst_n         in    1      async      ring reset, active low
ring_in_data       in    16     ring_clk   ring word from the previous node
ring_in_valid      in    1      ring_clk   ring word valid
ring_out_data      out   16     ring_clk   ring word to the next node
ring_out_valid     out   1      ring_clk   ring word valid
test_clk           in    1                 800 MHz test clock, test modes only
test_mode          in    1      static     selects the shift clocks
scan_en            in    1      static     scan shift enable
scan_in            in    46     shift      scan chain inputs
scan_out           out   46     shift      scan chain outputs
bist_mode          in    1      static     gives the memory BIST access to every macro
bist_start         in    1      async      starts a memory BIST run
bist_done          out   1      clk        BIST run finished
bist_fail          out   1      clk        BIST run found a fault
=================  ====  =====  =========  ==================================================

Every output is driven from a register, apart from scan_out, whose chains end
on a scan flip-flop. AXI4-Stream rules apply on both streams: a beat
transfers on a rising edge of clk where valid and ready are both high, and a
valid beat holds its payload until it transfers.

Port timing
-----------

The time outside the block is given as a maximum input or output delay on
each timed port. Every minimum delay is 0.

======================================  ==============  =========
Ports                                   Modes           Outside
======================================  ==============  =========
s_axis_tdata, tvalid, tlast, tuser;     func, bist      450 ps
s_axis_tready
m_axis_tready; m_axis_tdata, tdest,     func, bist      500 ps
tvalid, tlast, tuser; bist_done,
bist_fail
ring_in_*, ring_out_*                   every mode      4.0 ns
every other timed port                  shift, capture  2.0 ns
======================================  ==============  =========

Every delay counts from one reference for its clock, and chip integration
uses the same one: the mean clock arrival at the top's own registers on that
clock, each register's arrival taken midway between its early and late
latency. The registers inside the partitions are not counted, whether the
block is timed with the partitions as macros or as one flat netlist, and
neither are clock gates or macros. In timing, the delay is set against the
clock pin of the top register whose arrival lies nearest that mean at every
corner. The scan ports of partitions 1 to 3, whose shift clocks reach no
register of the top, count from the partition's clock pin instead.

Pixel formats
-------------

A source pixel is 46 bits: ``{depth[15:0], r[9:0], g[9:0], b[9:0]}``, with
``b`` in the low bits. An s_axis beat carries two horizontally adjacent
pixels, the left one in ``tdata[45:0]`` and the right one in ``tdata[91:46]``.
``tdata[95:92]`` is ignored.

An output pixel is 30 bits, ``{r[9:0], g[9:0], b[9:0]}``. An m_axis beat
carries four adjacent pixels of one plane, pixel k (k = 0 is the leftmost) in
``tdata[32k+29:32k]``. ``tdata[32k+31:32k+30]`` is zero.

Frame geometry
--------------

A frame is ``BANDS`` source bands by ``HEIGHT`` rows, both set over the ring
(see Register map). Source band b (0 to BANDS-1) carries source columns
96b-16 to 96b+111, 128 columns, sent row by row as 64 beats a row, rows 0 to
HEIGHT-1. The source sends band 0 completely, then band 1, and so on. Columns
outside 0 to 96·BANDS-1 are sent like any other (their content is the
source's choice) and are never used, because taps are clamped to the frame.

The output image of every plane is 96·BANDS columns by HEIGHT rows. Output
band b covers output columns 96b to 96b+95 and is produced row by row, with
the output band rows of one source band following the source band.

s_axis_tuser must be high on the first beat of every frame and low on every
other beat. s_axis_tlast is not used by the design: rows are counted in beats
from the frame's first beat, 64 beats a row. A frame must be sent whole: a
beat with tuser high before the previous frame's last beat gives undefined
output until the next core reset. Beats that arrive after a frame's last beat
and before the next tuser beat, including those after a reset, are accepted
and dropped.

The frame geometry of a frame is the one in the active configuration when the
frame's first beat is accepted.

Depth to plane weights
----------------------

Each pixel is given a weight for every plane, in units of 1/255, so that 255
stands for 1.0. Only two adjacent planes can have a nonzero weight, and their
weights add up to exactly 255.

The active configuration holds the plane depths D0 to D3 and three
reciprocals R0 to R2 (24 bits, unsigned), computed by the ring node at commit
time as::

    s_i = D(i+1) - D(i)                       (taken as 1 when D(i+1) <= D(i))
    R_i = min(2^24 - 1, floor((255 * 2^16 + floor(s_i / 2)) / s_i))

For a pixel of depth d (unsigned 16 bits)::

    seg = 0 if d < D1, else 1 if d < D2, else 2
    t   = d - D(seg), or 0 when d < D(seg)
    hi  = min(255, (t * R_seg + 2^15) >> 16)
    lo  = 255 - hi
    weight of plane seg   = lo
    weight of plane seg+1 = hi
    weight of every other plane = 0

So a depth at or below D0 gives plane 0 the full weight and a depth at or
above D3 gives plane 3 the full weight.

Each partition scales the pixel's colour by its own weight w::

    c_scaled = (c * w * 257 + 2^15) >> 16      for c in r, g, b

which gives c for w = 255 and 0 for w = 0.

Warp and filter
---------------

Each plane has its own warp, six signed fixed-point coefficients:

===========  ======  ========  ==============================================
Coefficient  Bits    Format    Meaning
===========  ======  ========  ==============================================
X0, Y0       32      Q16.16    source position of output pixel (0, 0)
A, C         24      Q8.16     source x and y step per output column
B, D         24      Q8.16     source x and y step per output row
===========  ======  ========  ==============================================

The source position of output pixel (column u, row v) of the frame is, in
two's-complement arithmetic modulo 2^32::

    x = X0 + A*u + B*v
    y = Y0 + C*u + D*v

The hardware computes these by accumulation, one pixel a cycle, and the result
is exactly the expression above. Identity is X0 = Y0 = 0, A = D = 0x010000,
B = C = 0.

The integer parts ``xi = x >> 16`` and ``yi = y >> 16`` (arithmetic shifts)
and the fractions ``fx = x[15:8]`` and ``fy = y[15:8]`` (8 bits each) select
the four taps (xi, yi), (xi+1, yi), (xi, yi+1) and (xi+1, yi+1).

Each tap is first clamped to the frame: its column to 0 .. 96·BANDS-1 and its
row to 0 .. HEIGHT-1 (edge replication). A clamped tap is then black (all
channels 0) when it lies outside the window of the output pixel:

* columns 96b-16 to 96b+111 of the output pixel's band b, or
* rows v-(W/2-1) to v+W/2 of the output pixel's row v, where W = STRIP_ROWS-2.

With STRIP_ROWS = 32 the window rows are v-14 to v+15. A black tap reads no
memory. This is how a plane whose pose lies beyond the supported range
behaves, and it never slows the other planes.

The filter is bilinear, per channel, with taps p00 = (xi, yi),
p10 = (xi+1, yi), p01 = (xi, yi+1), p11 = (xi+1, yi+1)::

    h0  = p00 * (256 - fx) + p10 * fx
    h1  = p01 * (256 - fx) + p11 * fx
    out = (h0 * (256 - fy) + h1 * fy + 2^15) >> 16

The tap values are the scaled colours of the plane. Every output pixel is
computed with the configuration of its frame.

Output stream
-------------

Every output band row of every plane is sent as one burst of 24 beats (96
pixels, left to right) with m_axis_tdest set to the plane. For each output
band row the bursts are sent in the fixed order plane 0, 1, 2, 3, and then the
next band row follows in the same order. Frames follow one another with no
marker other than m_axis_tuser.

* m_axis_tlast is high on the 24th beat of every burst.
* m_axis_tuser is high on the first beat of a plane's first burst of a frame,
  that is on four beats a frame.
* m_axis_tvalid may drop inside a burst, and the order above still holds.

In steady state, with the source never stalling and m_axis_tready high, one
band row of all four planes takes 96 cycles on average, measured from the
first beat of band row 32 of a band to that of a later band row of the same
band.

The band fill of an output band is the time up to its first output beat. For
the first band of a frame it is counted from the first cycle in which the
source offers the frame's first beat, and for every later band from the last
output beat of the band before. With the source never stalling and
m_axis_tready high, the band fill of every band is at most 10,000 cycles, the
first band of a frame included.

Latency from the last source beat of a frame to the last output beat of the
frame is bounded by the partition pipeline and the sequencer and is not
specified further.

Configuration ring
------------------

The ring is a daisy chain of 16-bit words on ring_clk. Each node takes the
words at ring_in, acts on those addressed to it, and passes every word on to
ring_out exactly one ring_clk cycle later (a word taken at edge n appears at
ring_out after edge n+1). mfp_top contains one node.

A packet is two words: a header word and a data word. The data word is the
next valid word after the header; gaps between the words of a packet and
between packets are allowed.

Header word:

=======  ========  =========================================================
Bits     Field     Meaning
=======  ========  =========================================================
15:14    op        01 write, 10 read, 00 and 11 reserved
13       done      0 in a request; set by the node that served it
12:8     hop       number of nodes to pass before the addressed one
7:0      address   register address
=======  ========  =========================================================

A node serves a request whose done bit is 0, whose hop count is 0 and whose op
is read or write. It sets done, and for a read replaces the data word by the
register's value. For a write the data word is passed on unchanged. A request
with done 0 and a nonzero hop count is passed on with hop reduced by one. A
packet with done 1, or with a reserved op, is passed on unchanged. The host
therefore sees each request come back with done set and, for a read, the
value.

A write to a read-only or unused address has no effect, apart from setting
refused while busy. A read of an unused address returns 0.

Register map
------------

All registers are 16 bits. The configuration registers form the shadow set.
Reset values are those after a ring reset. Unused bits read 0.

==============  =========  ======  =======  =====================================================
Address         Name       Access  Reset    Function
==============  =========  ======  =======  =====================================================
0x00            ID         RO      0x4D46   block identifier
0x01            CONTROL    WO      0        bit 0: write 1 to commit the shadow set; reads 0
0x02            STATUS     RO/W1C  0        see below
0x04            BANDS      RW      1        frame width in bands, bits 7:0 (0 is taken as 1)
0x05            HEIGHT     RW      32       frame height in rows, bits 11:0 (0 is taken as 1)
0x08 + i        DEPTH_i    RW      i·16384  plane depth Di, i = 0 to 3
0x0C + 2i       RECIP_i_L  RO      1020     Ri bits 15:0, i = 0 to 2
0x0D + 2i       RECIP_i_H  RO      0        Ri bits 23:16 in bits 7:0
0x20 + 16p + k  WARP_p_k   RW      id       warp coefficient word k of plane p, below
==============  =========  ======  =======  =====================================================

RECIP_i hold R0 to R2 from the last commit. During a commit each takes its new
value when the divider has computed it, before request rises.

Warp words of plane p (k = 0 to 11): X0 low, X0 high, Y0 low, Y0 high, A low,
A high (bits 7:0), B low, B high, C low, C high, D low, D high. The reset
value is the identity (A and D high words 0x0001, all other words 0).

STATUS bits:

===  ========  ===========================================================
Bit  Name      Meaning
===  ========  ===========================================================
0    busy      a commit is in progress; the shadow set is frozen
1    refused   sticky: a write arrived while busy was set; write 1 to clear
2    request   the commit request has been raised to the core
===  ========  ===========================================================

Commit
------

A write of 1 to CONTROL bit 0 starts a commit, and busy rises. The node
computes R0 to R2 from DEPTH_0 to DEPTH_3 with a sequential divider (at most
100 ring_clk cycles), then, once the previous commit's acknowledge has fallen
(which needs clk), raises the commit request to the core, and request reads 1.
A frame whose first beat the core accepts while it sees the request (the frame
start) is marked for the new set. The core copies the whole shadow set into its
active configuration when that beat enters the pipeline, after the previous
frame's beats have left it, and then acknowledges. Every pixel of a frame is
therefore weighted with one configuration. When the node sees the acknowledge
it lowers the request, and one ring_clk cycle later clears busy.

While busy is set the shadow set is frozen. A write to any address other than
CONTROL and STATUS, used or not, is ignored and sets refused. A write of 1 to
CONTROL while busy is set is ignored and sets refused too, and a write of 0 to
CONTROL has no effect. The host is expected to poll STATUS until busy is 0
before it writes the next configuration.

Which frame gets the new configuration:

* A frame whose first beat is accepted before the CONTROL write uses the old
  configuration.
* A frame whose first beat is accepted after a read of STATUS has returned
  request = 1 to the host uses the new one, because the read's response
  leaves the node at least one ring_clk cycle after the request rose, longer
  than the core takes to see it.
* A frame that starts between the two uses either, whole.

A commit that changes BANDS or HEIGHT must not meet a frame start: the source
holds its next frame start from the CONTROL write until a STATUS read returns
request = 1, and after a core reset during such a commit until the host has
committed again and read request = 1.

A configuration always reaches the core as a whole. The shadow set stays
frozen for one ring_clk cycle after the request falls, which is longer than
the core's synchronizer delay (three clk cycles), so the core never copies a
set that is being written.

Resets
------

rst_n resets the core domain: ingress, depth-to-weight, broadcast, the core
side of the commit handshake, the active configuration (to the ring's reset
values, with R0 to R2 equal to those of the reset depths: 1,020 each), the
four partitions, the sequencer and the BIST status. ring_rst_n resets the
ring node: the shadow set, STATUS and the ring pipeline. Each reset input is
asynchronous, is synchronized inside in its own domain (two flip-flops) and is
applied synchronously.

=========== ======================================== =====================
Reset       Minimum low time                         Logic out of reset
=========== ======================================== =====================
rst_n       16 clk cycles                            see below
ring_rst_n  8 ring_clk cycles, with clk running      see below
            throughout and for 4 clk cycles after
            the rise
=========== ======================================== =====================

Both resets may be applied at any time, together or alone, and either clock
may be running or not, except that each clock must give the stated number of
cycles while its reset is low, and clk must run while ring_rst_n is low and
for four cycles after it rises.

Core reset alone (ring_rst_n high):

* Pixels in flight are lost. m_axis_tvalid is low from the third clk edge
  after rst_n falls until after the reset. s_axis_tready is low from the
  third clk edge after rst_n falls and rises no earlier than the fourth clk
  edge after rst_n rises. No beat is taken while it is low.
* The active configuration returns to its reset values. The host has to
  commit again to use its own configuration.
* A commit that is in progress completes: if the core sees the request still
  high after its reset, it takes it as pending and copies the shadow set at
  the next frame start; if the request falls first, nothing is copied. The
  ring registers are not touched.
* After the reset the design waits for a beat with tuser high; beats before
  it are accepted and dropped.

Ring reset alone (rst_n high):

* The ring node forgets any packet in flight. Words sampled at the first
  three ring_clk edges after ring_rst_n rises are dropped; a word sampled at
  the fourth edge and later is handled. ring_out_valid is low from the third
  ring_clk edge after ring_rst_n falls until four edges after it rises.
* The shadow set, STATUS and R0 to R2 return to their reset values.
* The core sees the ring reset through its own synchronizer, cancels a commit
  that it has not yet copied, and takes no new commit request until it has
  seen the request line low after the ring reset. The active configuration
  and the video path are not touched.

Memory BIST
-----------

The memory BIST tests all 40 macros (eight SRAMs in each partition and the
sequencer's eight register files) with a March C- sequence: write 0 to all
words; ascending read 0, write 1; ascending read 1, write 0; descending read
0, write 1; descending read 1, write 0; read 0 to all words. 0 and 1 are all
zeros and all ones in every bit of the word.

To run it: hold rst_n low, set bist_mode high, release rst_n, raise bist_start,
and wait for bist_done. bist_fail is valid when bist_done is high and stays
with it. Both stay until bist_start is lowered. Counting the first rising edge
of clk at which bist_start is low as edge 1, bist_done and bist_fail are low
from edge 4. Lowering bist_start also ends a run in progress, and a run that
reaches its edge 2,572 before edge 4 raises bist_done until edge 4. The next
rise starts a new run from the beginning. While bist_mode is high the design
accepts no s_axis beat and sends no m_axis beat. bist_mode changes only while
rst_n is low.

While no run is in progress the macros are not enabled by the BIST, and the
values that it drives on their address, write and data pins are free.

Every run takes the same time. If the first rising edge of clk at which
bist_start is high is counted as edge 1, bist_done rises at edge 2,572. This
holds when rst_n was already high at an earlier edge. The count is made up of
five edges for the start to pass the synchronizer and reach the BIST
controllers, 2,560 for the March operations (ten for each of the 256 SRAM
words, one a cycle), four for the last reads to be checked and three for the
status registers. The register-file March is shorter and finishes inside this
time.

Test modes and tester sequence
------------------------------

In test mode four shift clocks are made from test_clk by a two-bit Johnson
counter: shift_clk0 to shift_clk3, 200 MHz each, a quarter period (1.25 ns)
apart, in that order. The clock of partition p is shift_clk p, and the top's
own flip-flops, the ring node's included, shift with partition 0. The counter
is cleared by test_clk edges while test_mode is low, so that shift_clk0 rises
on the first test_clk edge after test_mode rises.

The tester must keep this sequence:

1. With test_mode low, give test_clk at least two rising edges, then stop it
   low.
2. Set test_mode, and scan_en, only while test_clk is stopped.
3. Run test_clk; each shift clock then has a rising edge every four test_clk
   cycles, shift_clk0 first.
4. Change scan_en (shift to capture and back) only while test_clk is stopped.

scan_en and test_mode feed flip-flops on four clocks 1.25 ns apart, so no port
timing can serve them; this is why they are static. The chains are numbered
0 to 45: chains 0 to 5 are the top's, chains 6+10p to 15+10p are those of
partition p. Their contents are given by the chain definition that the layout
flow writes. While test_mode is high the SRAM and register-file enables are
held off, so the macros keep their contents and take no part in scan.

In capture mode (test_mode high, scan_en low) the functional logic runs on
the shift clocks. The top and the ring node are clocked by shift_clk0, so
the ports that follow clk or ring_clk in the functional mode are sampled and
driven at the rising edges of shift_clk0 instead, and every rule on this page
that counts clk or ring_clk cycles counts shift_clk0 cycles. This covers the
minimum reset lengths, the ring's forwarding of each word one cycle later and
the words dropped after a ring reset. Each partition runs on its own shift
clock and takes broadcast beats only while that clock runs, so a frame flows
in capture mode only when all four shift clocks run. Because the macros are
held off, m_axis_tdata and m_axis_tuser, which pass through the register
files, are undefined in capture mode. s_axis_tready, m_axis_tvalid,
m_axis_tdest and m_axis_tlast follow the functional rules, and ring reads
return the register values.

Partition interface
-------------------

mfp_plane is hardened once and placed four times. Its clock port ``clk``
carries clk in the functional and BIST modes and shift_clk p in the scan
modes. Its ``rst_n`` is the top's synchronized core reset, driven from a
register, and is applied synchronously. Because rst_n of mfp_top is low for
at least 16 clk cycles, the partition's rst_n is low for at least 15 clk
cycles at a time.

=============  ====  =====  ===================================================
Port           Dir   Width  Function
=============  ====  =====  ===================================================
clk            in    1      clock
rst_n          in    1      synchronous reset, active low
bc_data        in    76     broadcast beat, see below
bc_valid       in    1      beat valid
bc_cfg         in    1      configuration beat
bc_sof         in    1      first pixel beat of a frame
bc_eol         in    1      last (64th) beat of a source band row
bc_ready       out   1      partition can take a beat, see below
px_data        out   30     output pixel {r, g, b}
px_valid       out   1      pixel valid
px_sof         out   1      first pixel of a frame
cr_return      in    1      four pixel credits returned
scan_in        in    10     scan chain inputs
scan_out       out   10     scan chain outputs
scan_en        in    1      scan shift enable
test_mode      in    1      test mode, holds the SRAM enables off
bist_mode      in    1      BIST has the SRAMs
bist_start     in    1      BIST run request, level, from a register
bist_done      out   1      BIST run finished
bist_fail      out   1      BIST run found a fault
=============  ====  =====  ===================================================

Every input is taken into a register first and every output leaves a
register.

Pixel beats (bc_valid high, bc_cfg low) carry
``{w1[7:0], rgb1[29:0], w0[7:0], rgb0[29:0]}``: the two pixels of one s_axis
beat with the partition's own weights, pixel 0 on the left.

Configuration beats (bc_valid and bc_cfg high) come in order, beats 0 to 2,
ahead of every frame's first pixel beat, with no pixel beat but possibly idle
cycles between them, and carry the plane's configuration for that frame:

====  ================================================================
Beat  bc_data
====  ================================================================
0     {12'b0, Y0[31:0], X0[31:0]}
1     {4'b0, C[23:0], B[23:0], A[23:0]}
2     {32'b0, BANDS[7:0], HEIGHT[11:0], D[23:0]}
====  ================================================================

BANDS and HEIGHT in beat 2 are already mapped (0 taken as 1).

bc_sof comes with the first pixel beat of a frame, which also starts a source
band row when the previous frame was sent whole. After a frame that was not
sent whole the partition's output is undefined (see Frame geometry), so
whether the partition realigns its column count on bc_sof is left free.

bc_ready is the flow control of the broadcast, registered at both ends. A
partition takes every beat that reaches it. The top stops sending when it sees
any partition's bc_ready low, and may still send a beat in the first cycle in
which bc_ready is low and in each of the three cycles after it, so a partition
lowers bc_ready while it still has room for four beats. A partition lowers
bc_ready when its strip-buffer write queue is nearly full or a row may not yet
be written, and holds it low after a configuration beat while its previous
frame's configuration set still waits for the warp to start that frame.

While rst_n is low, from the second clk edge at which it is sampled low,
every SRAM chip enable of the partition is low, as it is while test_mode is
high, and bist_done and bist_fail are low.

Counting the first rising edge of clk at which the partition's bist_start is
high as edge 1, its bist_done rises at edge 2,567. bist_done and bist_fail are
low from the second edge at which its bist_start is low.

px_data carries the plane's output pixels in output order: each output band
row left to right, band rows in order. A partition sends a pixel only when it
holds a credit. It starts with 256 credits after reset, spends one per pixel,
and gains four for each cycle with cr_return high. From its coordinate
register to px_data a pixel takes at most 10 cycles when no credit is
missing.

Strip buffer
------------

Each partition keeps the last STRIP_ROWS source rows of its plane (scaled) in
eight 256x64 SRAMs. A 64-bit word holds two adjacent pixels
(``{2'b0, rgb_right[29:0], 2'b0, rgb_left[29:0]}``), the pixels of one
s_axis beat, so a source band row is 64 words, word column c = 0 to 63.

Source rows are numbered g = 0, 1, 2, ... from reset, across bands and frames,
in the order they arrive. Row g goes to slot ``g mod STRIP_ROWS``. Within that
slot, word column c is in bank ``(slot mod 2, c mod 4)`` at address
``(slot div 2) * 16 + c div 4``. The four taps of one pixel then touch at most
two rows and two word columns, which are four different banks.

Output row v of band b starts only when its newest window row,
min(v + W/2, HEIGHT-1) of band b, and every row before it are fully written.
Row g may be written only when every output row that can still read the row
g - STRIP_ROWS that it replaces has finished. Because both rules are tied to
the same row count, band and frame boundaries need no other rule: the first
rows of band b+1 go into the slots of band b's oldest rows as soon as the last
output row that reads them has finished, and with STRIP_ROWS = 32 up to 17
rows of band b+1 can be written while band b's last output row is read.

Tap reuse. A tap that lies on the same source pixel as one of the previous
output pixel's taps, in the same output row, takes the value read for that
pixel and reads no SRAM. Near the frame edges, where clamped taps repeat, this
keeps one bank class from being read every cycle. It cannot be seen at the
ports.

Bank conflicts. Reads of the warp have priority over writes. A queued word
may be written to any bank that no read uses in that cycle, so writes can
leave the queue out of order; a word never waits on the read of another bank.
A read and a write never meet on one address, because of the row rules above.

Requests that meet
------------------

=========================================  =========================================================
Case                                       Outcome
=========================================  =========================================================
Ring write while busy                      ignored, refused set
CONTROL commit while busy                  ignored, refused set
Commit request and frame start in the      copied at that frame start if the core has seen the
same cycle                                 request, else at the next one
Core reset during a commit                 see Resets
Ring reset during a commit                 commit cancelled, nothing copied
Strip-buffer read and write on one bank    read first, write waits
Two queued words for free banks            order free
m_axis_tready low                          beat held; order of bursts unchanged
bist_start raised while bist_mode low      ignored
=========================================  =========================================================
