.. ===========================================================================
.. interface.rst : ports, formats and ordering rules of the sampler
.. ===========================================================================

============================================
Kickapoo-TEX interface specification
============================================

1. Function
===========

Kickapoo-TEX samples a frame-packed 4:2:0 image bilinearly at quads of
normalized coordinates, converts each pixel from YUV to RGB with a
programmable 3x3 matrix and returns the pixels to the shader core. Samples
are 10 bits wide and stored in the upper bits of 16-bit containers. The
block is built as one top level, ``ktex_top``, and six copies of the
sampler pipe, ``ktex_pipe``. Each pipe takes ``PIXELS_PER_PIPE`` (P)
pixels per core cycle, so the block returns 6P pixels per cycle when no
request holds a pipe. P is 2.

All numbers in this document are exact. A behaviour that is not given
here is not defined, and a test must not depend on it.

2. Top-level ports
==================

The ports of ``ktex_top`` are listed below. All inputs are sampled and
all outputs launched on the rising edge of the named clock.

================ ====== ======= ====================================================
Port             Dir    Width   Function
================ ====== ======= ====================================================
``clk_core``     in     1       Core clock, 1.45 GHz
``clk_fabric``   in     1       Fabric clock, 1.0 GHz, asynchronous to the core clock
``rst_core_n``   in     1       Core domain reset, active low, asynchronous to both clocks
``rst_fabric_n`` in     1       Fabric domain reset, active low, asynchronous to both clocks
``req_valid``    in     1       Request valid (core)
``req_ready``    out    1       Request ready (core)
``req_data``     in     444     Sample request or configuration packet (core)
``res_valid``    out    1       Result valid, one cycle per result word (core)
``res_data``     out    600     Result word (core)
``res_credit``   in     1       One result credit returned per cycle in which it is high (core)
``fill_valid``   in     1       Fill beat valid (fabric)
``fill_ready``   out    1       Fill beat ready (fabric)
``fill_data``    in     256     Fill beat (fabric)
``miss_valid``   out    1       Miss request valid (fabric)
``miss_ready``   in     1       Miss request ready (fabric)
``miss_data``    out    48      Miss request (fabric)
``scan_en``      in     1       Scan shift enable, 0 in functional mode
``scan_mode``    in     1       Scan mode, 0 in functional mode
``scan_in``      in     8       Scan chain inputs
``scan_out``     out    8       Scan chain outputs
================ ====== ======= ====================================================

The top level has one parameter. ``RESULT_CREDITS`` is the number of
result credits that the block holds after a core reset, and equals the
depth of the shader core's return FIFO. It is 18.

3. Requests
===========

3.1 Handshake
-------------

A request word is transferred at a rising edge of ``clk_core`` at which
both ``req_valid`` and ``req_ready`` are high. ``req_ready`` does not
depend on ``req_valid`` in the same cycle. While ``req_valid`` is high and
``req_ready`` is low, the request may be changed or withdrawn. Bit 443 of
``req_data`` is the kind of the word.

========= ======================
Bit 443   Kind
========= ======================
0         Sample request
1         Configuration packet
========= ======================

3.2 Sample request
------------------

A sample request holds three quad slots of 148 bits. Quad slot q occupies
``req_data[148q+147:148q]``. Within a slot the fields are as below. Bits
not listed are ignored.

============= ======= =====================================================
Slot bits     Field   Meaning
============= ======= =====================================================
[32i+15:32i]  u_i     Horizontal coordinate of pixel i, i = 0 to 3, unsigned 0.16
[32i+31:32i+16] v_i   Vertical coordinate of pixel i, unsigned 0.16
[130:128]     view    View index, 0 to 7
[132:131]     context Context, 0 to 3
[140:133]     tag     Quad tag, returned with the result
============= ======= =====================================================

Pixel 4q+i of the request is pixel i of slot q. Pixels 0 and 1 of a slot
are the top row of the quad and pixels 2 and 3 the bottom row, but no
rule below depends on that. Pipe k (k = 0 to 5) samples pixels 2k and
2k+1 of every request, which are pixels 2(k mod 2) and 2(k mod 2)+1 of
slot k/2 (integer division). The view and context of a pixel are those of
its slot.

3.3 Configuration packet
------------------------

A configuration packet writes one entry of the configuration state. Its
header is at the top of the word, and its payload in the low bits.

============= ======= =====================================================
Bits          Field   Meaning
============= ======= =====================================================
[441:440]     op      0 view entry, 1 colour matrix, 2 image base, 3 ignored
[439:438]     context Context written
[437:435]     view    View written (op 0 only)
[191:0]       payload As below
============= ======= =====================================================

Bits not listed are ignored, and so are the view field of ops 1 to 3 and
the payload bits that an op does not use. A packet with op 3 is accepted
and has no effect. Configuration packets return no result and use no result
credit.

The payload of a view entry (op 0) describes the view's region of the
frame and its chroma siting. Positions and sizes are in luma samples.

============= ============ ================================================
Payload bits  Field        Meaning
============= ============ ================================================
[12:0]        origin_x     Left column of the view in the frame
[25:13]       origin_y     Top row of the view in the frame
[38:26]       width        Width W of the view, 0 to 8191
[51:39]       height       Height H of the view, 0 to 8191
[52]          siting_x     Chroma siting across: 0 co-sited, 1 centred
[53]          siting_y     Chroma siting down: 0 co-sited, 1 centred
============= ============ ================================================

The payload of a colour matrix (op 1) holds nine coefficients and three
offsets, all signed two's complement. Coefficient m(r,c) converts input c
(0 Y, 1 Cb, 2 Cr) into output r (0 R, 1 G, 2 B) and has 12 fraction bits.
Offset o(r) is in units of a 10-bit code and has 4 fraction bits.

================================ ========== =================================
Payload bits                     Field      Format
================================ ========== =================================
[16(3r+c)+15:16(3r+c)]           m(r,c)     signed, 3 integer and 12 fraction bits
[144+16r+15:144+16r]             o(r)       signed, 11 integer and 4 fraction bits
================================ ========== =================================

The payload of an image base (op 2) places the context's two planes in
memory. Addresses count 64-byte lines.

============= ============ ================================================
Payload bits  Field        Meaning
============= ============ ================================================
[46:0]        luma_base    Line address of the luma plane's tile (0, 0)
[93:47]       chroma_base  Line address of the chroma plane's tile (0, 0)
[98:94]       pitch_log2   Log2 of the number of tiles in one row of tiles, both planes
============= ============ ================================================

After a core reset the colour matrices, image bases and pitches of all
contexts are zero, and the view entries are undefined until written.

3.4 Order of requests and configuration
---------------------------------------

Requests and configuration packets take effect in the order in which they
are accepted. A configuration packet changes the result of every sample
request accepted after it, in every pipe, and of none accepted before it,
however long an earlier request waits for a fill.

A view-entry or image-base packet also invalidates every line of its
context in every line store (section 6.4). Colour-matrix packets
invalidate nothing.

4. Results
==========

4.1 Result word
---------------

One result word is returned for each accepted sample request, in the
order of acceptance. Pixel j of the request (j = 0 to 11) is returned in
``res_data[48j+47:48j]``. Each colour is a 16-bit container holding the
10-bit code in its upper bits and zeros below.

============== =========== ==============================================
Pixel bits     Colour      Format
============== =========== ==============================================
[15:0]         R           code in [15:6], [5:0] zero
[31:16]        G           code in [31:22], [21:16] zero
[47:32]        B           code in [47:38], [37:32] zero
============== =========== ==============================================

The quad tag of slot q is returned in ``res_data[576+8q+7:576+8q]``.

4.2 Credits
-----------

The block holds a count of result credits, which is ``RESULT_CREDITS``
after a core reset. A result word is sent (``res_valid`` high for one
cycle) only while the count is above zero, and sending it takes one credit.
Each cycle in which ``res_credit`` is high returns one credit. A returned
credit counts from the edge after the one at which ``res_credit`` is
sampled high. The count never exceeds ``RESULT_CREDITS``, and a credit
returned while the count is at ``RESULT_CREDITS`` is dropped. A finished
result waits inside the block, in an entry that was reserved when its
request was accepted, until a credit is available. ``res_credit`` is
ignored while the core domain is in reset. ``res_valid`` may be high in
consecutive cycles. At most 20 accepted sample requests are without a sent
result.

5. Fill and miss
================

5.1 Miss requests
-----------------

A miss request asks the L2 slice for one line. It is transferred at a
rising edge of ``clk_fabric`` at which ``miss_valid`` and ``miss_ready``
are high. Once ``miss_valid`` is high it stays high, with ``miss_data``
unchanged, until the transfer, unless the fabric domain is reset.

============= ============ ================================================
Bits          Field        Meaning
============= ============ ================================================
[46:0]        line         Line address
[47]          plane        0 luma, 1 chroma
============= ============ ================================================

5.2 Fill beats
--------------

The L2 slice returns the lines in the order of the miss requests, as two
beats of 256 bits for each line, beat 0 first. This order is a
requirement on the L2 slice. A beat is transferred at a rising edge of
``clk_fabric`` at which ``fill_valid`` and ``fill_ready`` are high. Beats
may be separated by idle cycles. A beat that arrives when no miss is
outstanding is accepted and dropped.

5.3 Line format
---------------

A line is one tile of a plane. A luma tile is 8 samples wide and 4 rows
tall. A chroma tile is 4 CbCr pairs wide and 4 rows tall. For a texel at
column x and row y within its tile, the bank is b = 2 y[0] + x[0], and
beat y[1] carries it in ``fill_data[64b+63:64b]``, in lane x[2:1] for luma
or lane x[1] for chroma.

========== ================================ ================================
Plane      Lane bits within the 64-bit word Content
========== ================================ ================================
luma       [16l+15:16l], l = x[2:1]          Y code in [16l+15:16l+6]
chroma     [32l+31:32l], l = x[1]            Cb code in [32l+15:32l+6], Cr code in [32l+31:32l+22]
========== ================================ ================================

6. Sampling
===========

6.1 Footprint
-------------

Each pixel is sampled with the view entry E of its context and view. For
the luma plane, with u and v taken as integers:

.. code-block:: none

   XF  = (u * E.width)  >> 8           position in 1/256 of a sample
   YF  = (v * E.height) >> 8
   xs  = XF - 128                      signed
   ys  = YF - 128
   x0  = xs >>> 8,  fx = xs & 255      floor and fraction
   y0  = ys >>> 8,  fy = ys & 255
   xa  = clamp(x0,     0, E.width - 1)     clamp() gives 0 when the size is 0
   xb  = clamp(x0 + 1, 0, E.width - 1)
   ya  = clamp(y0,     0, E.height - 1)
   yb  = clamp(y0 + 1, 0, E.height - 1)
   X   = (E.origin_x + xa or xb) mod 8192
   Y   = (E.origin_y + ya or yb) mod 8192

For the chroma plane, the sample grid is half as dense and shifted by the
view's siting:

.. code-block:: none

   xcs = (XF - 128 - 128 * E.siting_x) >>> 1
   ycs = (YF - 128 - 128 * E.siting_y) >>> 1
   x0c = xcs >>> 8, fxc = xcs & 255
   y0c = ycs >>> 8, fyc = ycs & 255
   clamp x0c and x0c + 1 to [0, (E.width >> 1) - 1], y0c and y0c + 1 to [0, (E.height >> 1) - 1]
   Xc  = ((E.origin_x >> 1) + clamped x) mod 4096
   Yc  = ((E.origin_y >> 1) + clamped y) mod 4096

The four texels of a footprint are (a, a), (b, a), (a, b) and (b, b) in
(x, y) order, named t00, t10, t01 and t11.

6.2 Lines and slots
-------------------

A texel lies in the line of tile (tx, ty) of its plane, with tx = X >> 3
and ty = Y >> 2 for luma and tx = Xc >> 2 and ty = Yc >> 2 for chroma.
With the context's image base B:

.. code-block:: none

   line = (B.plane_base + (ty << B.pitch_log2) + tx) mod 2^47

Each plane of a pipe holds 64 lines, direct-mapped. The slot of a line
depends on the tile position and on the pixel's view and context:

.. code-block:: none

   h    = (view << 1) ^ context                      4 bits
   slot = { h ^ {ty[2:1], tx[2:1]}, ty[0], tx[0] }   6 bits

A slot holds one line, tagged with its context and tile position (tx,
ty). Every image-base packet invalidates its context, so between
invalidations a tile position names exactly one line address.

6.3 Bank conflicts
------------------

Each plane has four banks. A texel's bank is 2 y[0] + x[0] and its word
within the bank is {slot, y[1]}. Each bank serves one word per cycle. A
sample token has a bank conflict in a plane when one bank must give two
different words for the footprints of its P pixels. Two texels in one
word, such as the repeated texel of a clamped footprint, are read once and
are no conflict. A conflict holds the pipe for one cycle. At P = 1 there
are no conflicts. The pixels of a token that need two different lines
with the same two low slot bits, in one plane, go through the pipe in two
passes, one cycle apart or more. The first pass takes pixel 0's lines, and
the token gives one result after the second.

A workload is conflict-free when none of its sample tokens has a bank
conflict or needs two passes, in either plane, and every line that it
reads is resident.

6.4 Line store
--------------

Every slot has a count of the sample tokens that are accepted into the
pipe past the tag lookup and have not yet read it. A token that finds its
line resident, or already requested, hits and takes a count on the slot. A
token whose line is absent misses. A miss on a slot whose count is zero
replaces the slot's line and requests the new line from the L2 slice. A
miss on a slot whose count is not zero waits at the tag lookup, and the
pipe stops taking tokens, until the count reaches zero. The token then
allocates the slot and misses. Tokens leave the line store in order, each
once all of its lines are filled.

An invalidation (section 3.4) passes the tag lookup in order with the
sample tokens. At that point every slot of its context becomes stale. A
stale slot never hits. A stale slot whose count is zero is free at once. A
token that maps to a stale slot whose count is not zero waits as a miss on
a busy slot does. Tokens accepted before the invalidation read the old
line.

A fill writes only the slot that its miss allocated, and no token reads
that slot's new line until the fill of both beats is complete.

A token goes past the wait queue only when the queue is empty and every
line of the token hits. A token that waits at the tag lookup and is looked
up again keeps the lines of its first lookup, and every configuration token
writes its state exactly once.

6.5 Filter
----------

Each colour channel is filtered from the four 10-bit codes of its
footprint, with fx and fy for luma and fxc and fyc for Cb and Cr:

.. code-block:: none

   top = t00 * (256 - fx) + t10 * fx
   bot = t01 * (256 - fx) + t11 * fx
   out = (top * (256 - fy) + bot * fy + 32768) >> 16

6.6 Colour conversion
---------------------

With the matrix and offsets of the pixel's context, for each output r:

.. code-block:: none

   acc(r) = m(r,0) * Y + m(r,1) * Cb + m(r,2) * Cr + o(r) * 256 + 2048
   out(r) = clamp(acc(r) >>> 12, 0, 1023)

7. Performance
==============

Without conflicts and misses the block accepts one sample request per
core cycle and returns 12 pixels per core cycle, as long as the shader
core returns each credit within three cycles of the result. The hit
latency is the number of core clock edges from the edge at which a
request is accepted to the edge at which the shader core samples its
result with ``res_valid`` high. It is at most 18, and 17 at P = 2.

8. Resets
=========

8.1 Each domain
---------------

Each reset input is synchronized in its own domain. Edges after a pin
falls are counted from the edge at which its synchronizer takes the fall,
which is the second edge after the fall where the fall comes too close to
the first. The clocks run during reset. A domain is in reset from the
fourth edge of its clock after its pin falls, at the latest. A transfer at
an earlier edge is lost with the reset, apart from the fill beats of
section 8.2.
While the core domain is in reset, ``req_ready`` and ``res_valid`` are low
and ``res_credit`` is ignored. While the fabric domain is in reset,
``fill_ready`` and ``miss_valid`` are low. ``req_ready`` rises only once
every pipe is out of reset. After a reset of the core domain, alone or with
the fabric domain, ``req_ready`` rises within 16 cycles of the slower clock
after the last reset pin rises. A fabric reset alone does not lower it. The
Kickapoo-TEX plan, section 2.5, derives this bound.

8.2 One domain alone
--------------------

A reset of one domain clears only that domain. A fabric reset loses the
misses and fills in flight. Each pipe then requests those lines again, in
their original order, once the reset is over, and no token is released
before its lines are filled again. A core reset loses all requests in
flight, their results and the configuration state. Fills that arrive for
misses made before a core reset are accepted and dropped. Neither domain
acts on a pointer or count of the other that changes because of the reset.

A line that is requested again after a fabric reset keeps the line address
of its first request, whatever image base was written since. A fill counts
toward the core only once its beat 1 is written. A line whose beat 1 is
transferred at the first edge of ``clk_fabric`` after ``rst_fabric_n``
falls, or less than one ``clk_core`` period before the fall, may be
requested again. A line transferred earlier is not requested again, and one
transferred later is. While the core period is at most twice the fabric
period, as at the rated clocks, no line transferred before the fall is
requested again. A domain's acknowledge of the other domain's reset keeps
working while its own domain is in reset, so that both resets together also
complete. The L2 slice returns no beat for a miss that was transferred
before a fabric reset. Once both domains have been in reset together, no
miss request is made before the next sample request is accepted.

8.3 Minimum length
------------------

Each reset input must stay low for at least 32 cycles of the slower of
the two clocks, which is 32 ns at the functional periods. The Kickapoo-TEX
plan, section 2.5, derives this length.

9. Scan
=======

In functional mode ``scan_en`` and ``scan_mode`` are 0. In scan shift
mode both clocks run at 10 ns, both scan inputs are 1 and the chains shift
on the rising edge. No chain mixes the two clock domains. ``scan_mode``
holds the reset synchronizers' outputs inactive. ``scan_in`` is read and
``scan_out`` has a defined value only in scan shift mode. In functional
mode ``scan_in`` is ignored and ``scan_out`` may toggle.

10. Pipe ports
==============

The partition ``ktex_pipe`` has the ports below. Its resets are the top
level's synchronized resets, registered and timed. All ports lie on the
edge that faces the spine.

================ ====== ======= ====================================================
Port             Dir    Width   Function
================ ====== ======= ====================================================
``clk_core``     in     1       Core clock
``clk_fabric``   in     1       Fabric clock
``rst_core_n``   in     1       Core domain reset, synchronous, active low
``rst_fabric_n`` in     1       Fabric domain reset, synchronous, active low
``preq_valid``   in     1       Token valid (core)
``preq_data``    in     72      Token (core)
``preq_credit``  out    1       One input FIFO entry freed (core)
``preq_running`` out    1       Core side out of reset and taking tokens (core)
``pres_valid``   out    1       Pixel result valid (core)
``pres_data``    out    96      Two pixels, pixel 0 in [47:0] (core)
``pfill_valid``  in     1       Fill beat for this pipe (fabric)
``pfill_data``   in     256     Fill beat (fabric)
``pmiss_valid``  out    1       Miss request valid (fabric)
``pmiss_ready``  in     1       Miss request ready (fabric)
``pmiss_data``   out    48      Miss request, as ``miss_data`` (fabric)
``scan_en``      in     1       Scan shift enable
``scan_mode``    in     1       Scan mode
``scan_in``      in     4       Scan chain inputs, chains 0 to 2 core, 3 fabric
``scan_out``     out    4       Scan chain outputs
================ ====== ======= ====================================================

The top level sends a token only while it holds a credit for that pipe's
input FIFO. It holds 8 credits after a core reset, and each cycle with
``preq_credit`` high returns one. A pipe's results come out in token
order, one ``pres_valid`` cycle per sample token, and cannot be held
back. Fill beats for a pipe arrive in the order of its miss requests.

A token carries a sample or one part of a configuration packet.

============= ========== ======================================================
Token bits    Field      Meaning
============= ========== ======================================================
[63:0]        payload    Sample: {v1, u1, v0, u0}, u0 in [15:0]; others as below
[66:64]       view       View
[68:67]       context    Context
[71:69]       op         0 sample, 1 view entry, 2 to 4 matrix row R, G, B, 5 luma base, 6 chroma base
============= ========== ======================================================

The packet decoder splits each configuration packet into tokens. A view
entry is one token with payload bits [53:0] as in section 3.3. Matrix row
r is one token with m(r,0), m(r,1), m(r,2) in bits [47:0] and o(r) in
bits [63:48]. The luma-base token carries luma_base in [46:0] and
pitch_log2 in [51:47]. The chroma-base token carries chroma_base in
[46:0]. View-entry and both base tokens invalidate the context's lines.
