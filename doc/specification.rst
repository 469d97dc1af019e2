boxfish-dof specification
=========================

boxfish-dof is the depth-of-field layer compositor of a broadcast 3D DVE. It
takes four keyed 4:2:2 video layers from the layer transform engine, one 1080i
field at a time, blurs each layer by its own circle of confusion, sorts the
four layers by depth at every pixel and blends them back to front. It is a
hard macro in IHP SG13G2 with one clock, ``clk_core``, at 100 MHz.

The block has two levels. Four copies of the tile ``dof_tile`` (``u_tile_0``
to ``u_tile_3``) each defocus one layer. The top ``boxfish_dof`` holds the
input skid buffers and join, the packet decoder, the field sequencer, the four
line-buffer controllers with their 16 SRAM macros, the column stacks, the
compositor and the output stage. The ports of both levels are listed in the
interface description (*boxfish-dof interface*).

The reference model in ``model/`` is bit-exact to this document. Where a rule
below gives a formula, the model and the RTL compute exactly that integer.

Parameters
----------

=============================  ==========  ====================================
name                           value       meaning
=============================  ==========  ====================================
``GATHER_REACH`` (R)           3 (3 to 6)  horizontal gather reach in pixels
active width (W)               16 to 2048  even; reset value 1920
lines per field (H)            4 to 1024   reset value 540
=============================  ==========  ====================================

R is set once, in the package ``dof_pkg``, and both levels take it from there,
so the hardened tile is instantiated without a parameter override. It sets the
number of horizontal taps (2R + 1), the window length, the pad columns and the
latency.
It does not change the throughput. W and H are settings of the whole block,
carried by layer 0's configuration packet.

Pixel format
------------

A layer pixel beat carries 30 bits.

=========  ===========  ==============================================
bits       field        meaning
=========  ===========  ==============================================
9:0        Y            luma code, black at 64
19:10      C            Cb at even x, Cr at odd x, zero chroma at 512
29:20      key          0 transparent to 1023 opaque
=========  ===========  ==============================================

Inside the block the colour values are premultiplied by the key and signed.

=========  ===============  ===========================================
value      range            definition
=========  ===============  ===========================================
Y′         −64 to 959       (Y − 64) × key / 1023
C′         −512 to 511      (C − 512) × key / 1023
K          0 to 1023        key
=========  ===============  ===========================================

Every intermediate value that is saturated is saturated to the range of its
channel in this table. Only the output codes saturate to 0 to 1023. A pixel
with key 0 contributes nothing to any sum. The composite over an empty
background is Y 64, C 512, key 0.

Rounding
~~~~~~~~

Every rounding is half up, toward plus infinity. Two operators are used
throughout, with ⌊·⌋ the floor of a real number.

* ``rnd(v, s) = ⌊(v + 2^(s−1)) / 2^s⌋`` rounds v / 2^s, for s ≥ 1.
* ``div1023(v) = ⌊(2v + 1023) / 2046⌋`` rounds v / 1023, for any integer v,
  negative values included.

``sat(v, lo, hi)`` clamps v to the range lo to hi.

Configuration
-------------

Each layer stream carries its own configuration packet in vertical blanking,
with the plane coefficients, the focus depth and the aperture scale of that
layer. Layer 0's packet may also carry the active width and the lines per
field. The word format and the rules for a malformed packet are in the
interface description (*boxfish-dof interface*, section Configuration
packet). The packet decoder assembles each packet in a staging buffer of its
layer and copies it to the layer's pending set only when its last word has
arrived intact, so a packet that is cut off changes nothing.

The pending sets take effect at the next input field start, which is the
cycle in which the join accepts the ``lN_sof`` beats of all four layers.

* W and H move from layer 0's pending set into the top's active settings. The
  field that starts uses them for its input lines, its column feed and its
  flush lines.
* In the five cycles after the field start, the top writes each layer's five
  pending coefficients into its tile's shadow set (``cfg_we`` high,
  ``cfg_addr`` 0 to 4 in order, ``cfg_wdata`` the payload). The words written
  are those of the pending set in the cycle of the field start. The tile is idle
  then, because its first column of the field comes with input line 2.
* The tile copies the shadow set to its active set in the cycle in which it
  takes the first column of the field (``col_valid`` and ``col_sof`` high).
  Every pixel of output line 0 onward, the flush lines included, uses the new
  set.

The coefficient sets reset to zero (every pixel in focus, depth 0). A packet
that completes after a field start waits for the next field start. A packet
whose last word leaves its skid buffer in the cycle directly before the field
start applies to the field that starts, because the pending set is written in
the cycle in which the last word leaves and the field start reads it in the
next cycle. No packet can close in the cycle of the field start itself, since
every layer then holds its ``lN_sof`` beat at the head of its buffer.

Arithmetic
----------

Depth
~~~~~

For an output pixel at column x and field line y::

    z_full = c0 × 2^8 + A × x + B × y
    z      = sat(rnd(z_full, 8), −2^23, 2^23 − 1)

The products and the sum are formed at full width, so a steep plane saturates
at the nearest or farthest depth and never wraps. The tile gives z on
``px_depth``.

Radius
~~~~~~

::

    d    = z − focus                                  (25 bits, signed)
    r16  = min(rnd(|d| × aperture, 16), 16 × R)       (radius in 1/16 pixel)
    v16  = min(rnd(r16, 1), 32)                       (vertical, 1/16 line)

r16 is the circle-of-confusion radius with four fraction bits, clamped to the
gather reach. A field line spans two frame lines, so the vertical radius v16 is
half of r16, clamped to 2 field lines. The product with the aperture is not
truncated before the clamp.

Tap weights
~~~~~~~~~~~

Weights are integers in units of 1/16. With ``n = ⌊r16 / 16⌋`` and
``f = r16 mod 16``, the horizontal weight of the tap at offset dx
(−R ≤ dx ≤ R) is::

    wh(dx) = 16   where |dx| ≤ n
             f    where |dx| = n + 1
             0    elsewhere

The vertical weight wv(dy), −2 ≤ dy ≤ 2, follows the same rule with
``nv = ⌊v16 / 16⌋`` and ``fv = v16 mod 16``. The tap at (x + dx, y + dy) is
inside the picture when 0 ≤ x + dx < W and 0 ≤ y + dy < H. A tap outside the
picture has weight 0, in the sums and in the weight sum alike, so edges need no
replication and stale line-buffer contents are never seen. The weight of a tap
is ``w(dx, dy) = wh(dx) × wv(dy) × inside(x + dx, y + dy)``, in units of
1/256, and the weight sum is::

    wsum = Σ w(dx, dy)        (256 ≤ wsum ≤ 256 × (2R + 1) × 5)

The centre tap always has weight 256.

4:4:4 chroma and premultiply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a column enters the tile's window, each of its five pixels is brought to
4:4:4 and premultiplied, once. The pixel at x carries its own chroma C(x),
which is Cb for even x and Cr for odd x. The missing component is the rounded
mean of the chroma codes of its two horizontal neighbours in the same line,
which carry the other component::

    Cmiss(x) = ⌊(C(x − 1) + C(x + 1) + 1) / 2⌋     for 0 < x < W − 1
    Cmiss(0)     = C(1)
    Cmiss(W − 1) = C(W − 2)

The premultiplied values of the pixel are then::

    Y′  = div1023((Y − 64) × key)
    Cb′ = div1023((Cb − 512) × key)
    Cr′ = div1023((Cr − 512) × key)
    K   = key

These lie in their ranges without saturation. Key-0 pixels padded into a line
by the join (Y 64, C 512, key 0) take part in a neighbour's Cmiss like any
other pixel of the line.

Gather
~~~~~~

The output pixel at (x, y) takes the centre pixel's chroma component from every
tap: Cb′ where x is even and Cr′ where x is odd. Y, C and key use the same
2R + 1 horizontal taps, the same weights and the same reciprocal, so shaped
chroma always stays consistent with the key. For each channel c of Y′, C′
and K::

    s_c = Σ w(dx, dy) × p_c(x + dx, y + dy)

Each sum is an exact integer. In the RTL it is a carry-save multi-operand tree
with a single carry-propagate add at its end (the reference paper on
distributed-arithmetic recursive filtering, section 3).

Reciprocal and normalize
~~~~~~~~~~~~~~~~~~~~~~~~

The reciprocal is a 12-bit mantissa of 1 / wsum. With e the position of the
leading one of wsum (2^e ≤ wsum < 2^(e+1))::

    q   = min(⌊(2^(e+13) + wsum) / (2 × wsum)⌋, 4095)    (2048 ≤ q ≤ 4095)
    o_c = sat(rnd(s_c × q, e + 12), range of c)

q is 2^(e+12) / wsum rounded half up, and equals 4096 only where wsum is a
power of two, where it is held at 4095. The error of o_c before saturation
stays below one code. A layer that is opaque over the whole kernel leaves the
tile with key exactly 1023.

The tile gives the three results on ``px_data``.

===========  =========================================
bits         value
===========  =========================================
10:0         Y′, signed
20:11        C′, signed (Cb′ at even x, Cr′ at odd x)
30:21        K, unsigned
===========  =========================================

Depth sort
~~~~~~~~~~

At every pixel the compositor orders the four layers by z, farthest first
(largest z). Equal depths are ordered by layer index, with the lower index in
front, so the sort key from back to front is z descending, then index
descending.

Over stages
~~~~~~~~~~~

The farthest layer is the start value of the accumulator, which is the
result of an over onto the empty background. Three premultiplied over stages
then add the other layers from back to front. For a front layer F with key kF,
in each channel c::

    acc_c = sat(F_c + div1023((1023 − kF) × acc_c), range of c)

Output
~~~~~~

=========  ===========================================
bits       value
=========  ===========================================
9:0        Y = sat(acc_Y′ + 64, 0, 1023)
19:10      C = sat(acc_C′ + 512, 0, 1023)
29:20      key = sat(acc_K, 0, 1023)
=========  ===========================================

The output is shaped (premultiplied) 4:2:2 with Cb at even x, like the input.
While ``o_valid`` is low, ``o_data``, ``o_sof`` and ``o_eol`` hold the values of
the last valid pixel (all zero after reset).

Data flow
---------

The four layers advance in lockstep. The top joins one pixel beat of each
layer per cycle, writes the newest line into that layer's line buffer, and in
the same cycle reads the four stored lines of the same column. The column of
five pixels goes to the layer's tile. The tile output of all four layers comes
back to the compositor in the same cycle.

Input lines and output lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lines of a field are counted from 0. Output line y needs input lines y − 2 to
y + 2, so it is fed to the tiles while input line y + 2 arrives. Input lines 0
and 1 are only written into the line buffers. Two flush lines without input
follow the last input line and feed output lines H − 2 and H − 1. Each output
field therefore has H lines of W pixels.

Skid buffers
~~~~~~~~~~~~

Each input has a two-entry skid buffer. ``lN_ready`` comes from a register and
never from another layer's valid. It is high while the buffer has room and the
top is out of reset. A configuration beat at the head of a buffer goes to the
packet decoder at once, without waiting for the other layers.

Join and realignment
~~~~~~~~~~~~~~~~~~~~

The join forms every field as exactly H lines of exactly W pixels and maps each
layer's stream into it. A pixel is joined once each layer either holds a pixel
beat at the head of its buffer or is padding. A padding layer contributes the
key-0 pixel (Y 64, C 512, key 0). Pixels are joined at most one per cycle.
Each layer is in one of these states.

============  ==================================================================
state         behaviour
============  ==================================================================
seek          discards pixel beats until a beat with ``lN_sof``, then waits
              with that beat at the head of its buffer (after reset and after
              each field)
ready         at the field start: holds its ``lN_sof`` beat until all four do
line          its beats are joined, and a beat with ``lN_eol`` ends its line
tail          the joined line has reached W pixels but the layer has not sent
              ``lN_eol``. Beats are dropped up to and including the ``lN_eol``
              beat, or as rule 3 gives once 16 have been dropped
padline       the layer is padded for the rest of the joined line
padfield      the layer sent ``lN_sof`` inside the field. It is padded for the
              rest of the field and holds its ``lN_sof`` beat
skipfield     the layer's ``lN_sof`` inside the field starts a source field
              that the join drops (rule 4). It is padded for the rest of the
              field and drops its pixel beats up to its next ``lN_sof``, which
              it holds as in padfield
============  ==================================================================

Each layer also keeps these flags and counts for rules 4 and 7.

==========  ====================================================================
name        meaning
==========  ====================================================================
position    the lines that the layer has begun in seek since the last field end
            or reset: each discarded pixel beat that follows an ``lN_eol``
            beat, and each ``lN_sof`` beat that rule 7 drops. After reset the
            first discarded beat counts. An exempt layer does not count, nor
            does a passed layer past the lost field's end where its H is
            known (rule 7).
exempt      the layer drops a source field by rule 4 and takes no part in rule
            7 until it meets an ``lN_sof`` beat that it does not drop that way
split       the layer started the field from an ``lN_sof`` beat that it held
            inside the previous field, and keeps the number of lines of that
            field joined in full before the beat came, and whether the beat
            can have been a stray (rule 4)
passed      the layer has dropped the lost field's ``lN_sof`` beat (rule 7). A
            field start clears it, and a later loss clears it on every layer
            that does not lose that field
==========  ====================================================================

The join keeps two more positions, the lost field's start and its end (the
start plus H), and whether that H is known, from a field lost by rule 7 until
the next field starts.

The rules, in the order in which they apply:

1. The field starts when all four layers hold an ``lN_sof`` pixel beat, the
   previous field's flush lines have been fed, and the line-end gap below has
   passed. The four ``lN_sof`` beats are joined as pixel 0 of line 0.
2. A layer whose ``lN_eol`` beat is joined before pixel W − 1 is padded for the
   rest of the line (a short line, ``o_err`` pulses). One whose beat W − 1 has
   no ``lN_eol`` enters tail. When tail ends at an ``lN_eol`` beat after
   dropping beats, ``o_err`` pulses (a long line).
3. A layer in tail that has dropped 16 beats takes its ``lN_eol`` as lost, and
   ``o_err`` pulses. Its next line is padded, and it goes on dropping beats up
   to the first ``lN_eol`` beat that is the W-th or a later beat dropped since
   pixel W − 1, which ends that next line. An ``lN_eol`` beat dropped earlier
   is passed over, so a line 16 to W − 1 beats too long costs the layer its
   next line in the same way. A line W or more beats too long is read as a
   lost ``lN_eol``, and the layer's later lines of that field are joined one
   line late.
4. A layer whose next pixel beat carries ``lN_sof`` inside a field is padded
   for the rest of the field and holds that beat, which starts the next field
   (padfield, ``o_err`` pulses), and it sets split. The held beat can have
   been a stray only where it came in place of pixel 0 of a line, or where
   line 0 of the field started from it is short: a stray on pixel p > 0 of a
   source line leaves the rest of that line, W − p beats, as that line 0,
   while a real field start on pixel p > 0 gives a whole line 0. When the
   layer meets another ``lN_sof`` inside the field started that way, the held
   beat can have been a stray, and the lines joined in full before this beat
   and the count kept with split add up to exactly H, the first ``lN_sof`` is
   taken for a stray inside one source field, and this one for the start of
   the source field that belongs to the field being joined. The layer drops
   this beat (``o_err`` pulses), enters skipfield and becomes exempt. If the
   field ends before its next ``lN_sof`` comes, it seeks as usual. The same
   holds in seek: when the count kept with split is 0 and the held beat can
   have been a stray, the field started that way takes exactly H lines of the
   source field, so the first ``lN_sof`` that the layer meets in seek after
   that field starts the source field that belongs to it. The layer drops
   that beat (``o_err`` pulses), becomes exempt and holds the ``lN_sof`` after
   it. Otherwise both beats are real field starts: this one is held as in
   padfield and split is set anew. A source field cut short on pixel p > 0 of
   a line, with the next ``lN_sof`` at once, therefore costs the layer only
   the rest of that field. Split is otherwise cleared when the layer holds an
   ``lN_sof`` in seek after the field started from its beat, and when rule 7
   drops the layer's held beat. Apart from this case and rule 7, a beat with
   ``lN_sof`` is never dropped, in tail included. When all four layers are
   padding, the rest of the field is joined at one pixel per cycle.
5. The next line starts only when every layer has ended the previous one. A
   layer in tail has not. A layer that takes its ``lN_eol`` as lost lets its
   padded line start at once, and holds the line after it until its drop has
   ended.
6. After line H − 1 each layer seeks its next ``lN_sof`` at once, so beats of
   line H − 1 past pixel W − 1 are discarded by seek and not by tail. Pixel
   beats before ``lN_sof`` are discarded, and ``o_err`` pulses once per field
   when any are.
7. A layer that holds an ``lN_sof`` beat while another layer that is not
   exempt has begun two or more lines more (position) has lost that field:
   every such layer drops its ``lN_sof`` beat, which begins line 0 of the lost
   field, and seeks (``o_err`` pulses once). The lost field starts at the
   latest position of those beats and ends H lines after its start, with H
   that of the pending set at the loss (the field's own H, since its packet
   comes ahead of its ``lN_sof``). H is known where a packet has given W and
   H, or a field has started, since reset. A reset that has cleared the lost
   field's packet therefore leaves it unknown. The layers that dropped the beats are
   passed, and every other layer is not. While H is known, a passed layer
   counts no line past the lost field's end, so the lines that its source
   sends after the lost field do not make the others lose the next field. A
   layer that is not passed places the next ``lN_sof`` beat that it holds or
   meets:

   * Where H is known, by the beat's position. A beat at or before the lost
     field's start, or up to H − 1 lines after it, is the lost field's: the
     layer drops it, its position is set to the line after the lost field's
     start, and it is passed. Where that beat lies two or more lines from the
     start, ``o_err`` pulses once more, as for a second lost field. A beat H
     or more lines after the start is the next field's: the layer holds it
     for the field start, and loses it as above where another layer has begun
     two or more lines more.
   * Where H is not known, by the lines that the passed layers that are not
     exempt have ended in seek, each at its ``lN_eol`` beat: a passed layer's
     position, less one while the line that it began last has no ``lN_eol``
     yet. Once every one of them has ended more lines than the layer has
     begun, the lost field goes on past the beat, so the beat is the lost
     field's and is dropped as above. Once one of them holds its own next
     ``lN_sof`` beat with no more lines ended than this beat's position, the
     lost field ended before the beat, so the beat is the next field's and is
     held as above. Until one of the two is seen, the layer holds the beat
     and does not lose it.

   The lost field's ``lN_sof`` and the next field's are therefore told apart
   by the lost field's own length: H where it is known, otherwise the lines
   that the passed layers end before their next ``lN_sof``, the fewest of
   them deciding. A beat at or before the start, or up to H − 1 lines after
   it, is the lost field's. A beat exactly H lines after the start is the
   next field's, whatever H the packets give for the next field, also where a
   reset has cleared the lost field's packet, and also where a passed layer's
   source sends more after the lost field ahead of its next ``lN_sof``: pixel
   beats without ``lN_eol``, a short stray line ending with ``lN_eol``, or
   whole lines too many. Where H is not known, a stray line or a line too many
   is passed over only while another passed layer's source sends none, and
   two or more cost the next field as well (see the limits below). A layer
   does not hold its ``lN_sof`` for the field start while another layer has
   begun two or more lines more. Every other ``lN_sof`` beat is held, so one
   field is lost and all four layers start together at the next one. The decision rests only on the lines that
   each layer has begun and ended, never on when, so it holds for any speeds
   and pauses of the sources. This keeps a reset, a lost ``lN_sof``, or a
   field with up to H − 1 lines too many, from leaving the layers one field
   apart.

A layer that slips a beat is therefore back in step at the next line, one that
loses an ``lN_eol`` at the line after it, and one that sends a stray ``lN_sof``
at the second field after it.

The positions are counted from the last field end, where every layer ends line
H − 1, or from reset, where each source may be anywhere in its field. After a
reset the join therefore takes sources whose fields were less than two lines
apart as in step. Where they were two to H − 1 lines apart in the cut field,
with H that of the next field, the layers ahead lose the next field when
those behind have begun two lines more, and those behind drop their
``lN_sof`` of that field as the lost field's, so ``o_err`` pulses twice and
the four start together at the field after. A reset that follows a field
start taken by only some layers loses that field alone, with one ``o_err``
pulse, whatever H the packets give for the field after, also where a layer
that dropped that field's ``lN_sof`` sends pixel beats without flags, or a
short stray line ending with ``lN_eol``, ahead of the next field, as long as
another layer that dropped it does not. Beats discarded after a reset, before
the first field start, do not pulse ``o_err``, those beats included. The
following are not realigned, and are listed as limits:

* After a reset that has cleared the lost field's packet, before any field
  has started, H is not known. Where every passed layer's source then ends
  lines past the lost field (one passed layer alone whose source sends a
  short stray line or a whole line too many, say), a layer that has not
  dropped the lost field's ``lN_sof`` takes the next field's ``lN_sof`` for
  the lost field's and drops it; and where a passed layer's source sends two
  or more lines past it, the layers that hold the next field's ``lN_sof``
  lose that field as well.
* A source whose stray ``lN_sof`` lies in a field that also has a line more or
  less than H gives a sum other than H, so both beats are taken for real field
  starts, and the layer is joined one field behind the others until the next
  reset.
* Two real field starts on one layer whose lines add up to exactly H, the
  first on pixel 0 of its line (or followed by a short line 0), are taken for
  a stray: the layer drops the source field that the second starts and is
  joined one field ahead of the others until the next reset. A source that
  sends fields of H/2 lines back to back loses every other field.

Line end gap and blanking
~~~~~~~~~~~~~~~~~~~~~~~~~

After the last pixel of a line is joined, the join waits R + 2 cycles before it
joins pixel 0 of the next line. In those cycles the column feed sends the R
pad columns of the line, the line buffer writes the last pixel pair and reads
address 0 for the next line. The minimum horizontal blanking is therefore
R + 2 cycles at the input. The smallest field is 4 lines of 16 pixels.

Flush lines
~~~~~~~~~~~

The sequencer measures the line period as the shortest interval between the
starts of two consecutive input lines of the field (pixel 0 joined). A stall
lengthens an interval and never shortens one, so a slow line does not stretch
the flush. Each flush line starts one measured period after the start of the
line before it, and never before that line's line end gap has passed. It feeds
W columns at one per cycle, then R pad columns. From the end of input line
H − 1 until the W columns of the second flush line have been fed, the join
takes no pixel beat, so each ``lN_ready`` falls once its buffer is full of
pixel beats. Configuration beats are still taken. The R pad columns of the
second flush line follow in its line end gap, which a field start also waits
for. An early field start therefore waits instead of colliding with the flush.
The minimum vertical blanking is two line periods.

Line buffers
~~~~~~~~~~~~

Each layer has a bank of four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros
behind the wrapper ``line_sram``. Address k holds columns 2k (bits 29:0) and
2k + 1 (bits 59:30) of one line. Bits 63:60 are written as 0. Macro m holds
line slot m. Input line i of a field is written into slot i mod 4, so the four
stored lines i − 1 to i − 4 lie in the other slots and the read data is mapped
back to line ages by a 4-to-1 rotation.

Every joined pixel makes exactly one SRAM access.

* Joining odd pixel 2k − 1 reads address k of all four macros.
* Joining even pixel 2k writes pixels 2k − 2 and 2k − 1 of the newest line into
  address k − 1 of slot i mod 4, which held line i − 4. That address was read
  three joined pixels earlier, at pixel 2k − 3. The other three macros stay
  disabled.
* The read of address 0 and the write of the last pair fall in the line end
  gap.

Reads and writes therefore alternate even when the input stalls, and the
same address is never read and written in one cycle. The flush lines read and
never write. ``A_DOUT`` is captured in the cycle after the read, by registers
placed at the macro's pins, because the macro's clock-to-output is about 7.4 ns
at the slow corner. ``A_DLY`` is tied high, the BIST port is tied off, and
``A_MEN`` is held low while ``test_mode`` is high.

Column feed
~~~~~~~~~~~

For each joined pixel x of input line i ≥ 2, and for each column of a flush
line, the column stack sends one column to the tile.

============  =============================================================
port          value
============  =============================================================
col_taps      line i (newest) in bits 29:0, lines i − 1 to i − 4 above it
col_rows      bit k is 1 where line i − k lies inside the field (0 to H − 1)
col_sol       the column is x = 0
col_sof       the column is x = 0 of output line 0 (input line 2)
col_pad       the column is a pad column past the line (x ≥ W)
============  =============================================================

In a flush line the newest lines lie past the field and their ``col_rows`` bits
are 0. Each line is followed by R pad columns, whose taps the tile weighs 0.
The four tiles get their columns in the same cycle.

Tile
~~~~

The tile keeps its own column and line counters: ``col_sol`` sets x to 0 and
increments y, and ``col_sof`` sets x and y to 0. It emits output pixel x when
column x + R has entered its window, so with no gap in the columns it gives one
pixel per cycle. ``px_eol`` is high on the last pixel before a pad column and
``px_sof`` on pixel 0 of output line 0. Horizontal taps left of x = 0 and on
pad columns have weight 0, and vertical taps whose ``col_rows`` bit is 0 have
weight 0.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

=====================================================  ======  =======
stage                                                  level   clocks
=====================================================  ======  =======
skid buffer and join                                   top     1
SRAM read capture and column stack                     top     3
tile input register                                    tile    1
4:4:4 chroma, premultiply, vertical partial sums       tile    3
horizontal window (look-ahead of R columns)            tile    R
gather trees and final add                             tile    3
normalize                                              tile    2
tile output register, spine to compositor              both    2
depth sort                                             top     2
three over stages                                      top     6
output register                                        top     1
=====================================================  ======  =======

The missing chroma of a column needs its right-hand neighbour, so window entry
takes three clocks, and the reciprocal, which runs beside the window, leaves
normalize two. The latency is 24 + R clocks, 27 at R = 3, against the limit
of 40. Depth, radius, weights and reciprocal depend only on the pixel position
and the active set, so they are computed beside the window, and the tap masks
are registered before the trees. The masks are replicated per channel,
because one mask bit otherwise loads every bit of three trees.

Output pixel x of line y leaves 24 + R clocks after input pixel x of line
y + 2 was taken at the input port, when the layers present the beats of that
line without a gap and the join is not held by a line end gap. The
latency is then the same on every line. ``o_valid`` has no back-pressure.
A 1,920-pixel line leaves in 1,920 consecutive cycles when its input comes
without a gap.

Clocks, reset and test
----------------------

``clk_core`` is the only functional clock, 10 ns in the ``func`` mode and 40 ns
in the scan-shift mode ``shift``. It enters on the west edge of the top. The
top's tree feeds the top's registers, the 16 SRAM clocks and the four tile
clock pins, with the tile pins advanced by the tile's own insertion delay.

``rst_n`` is asynchronous and active low. It is synchronized once in the top
by ``reset_sync`` (two stages, asserted at once, released on the second rising
edge of ``clk_core``). The synchronized reset drives the top's registers and
every tile's ``rst_n`` and is timed with recovery and removal at both levels.
In ``test_mode`` the synchronizer is bypassed so that the tester controls the
reset.

``rst_n`` must be low for at least two cycles of ``clk_core``. A reset clears
every register of the block but the SRAM contents, which are never read before
they are written in a field. It empties the skid buffers, drops staged and
pending packets, restores W, H and the coefficient sets to their reset values,
and clears the pipeline, so no ``o_valid`` follows until a new field has run
two input lines. While the logic is in reset and on the first two rising edges
of ``clk_core`` after ``rst_n`` rises, every ``lN_ready`` is low. It rises on
the third. After reset each input discards pixel beats until it sees
``lN_sof``. Every output is low during reset.

Every pipeline stage is clock-gated by its valid bit through the wrapper
``clock_gate`` (``sg13g2_slgcp_1``, with ``scan_en`` on its test enable). The
design has full scan. Each tile has two chains. The top has four chains of its
own and passes two chains to each tile, so it has 12 scan inputs and 12 scan
outputs. The scan ports are declared in the RTL at both levels and the chains
are stitched by the flow. In the ``shift`` mode ``scan_en`` and ``test_mode``
are high.

The flow stitches the chains by location after global placement. The tile
gives the west half of its scan flops to chain 0 and the east half to chain 1.
The top divides its own flops among its four chains in bands from south to
north. Each chain snakes across its share in stripes (30 um wide in the tile,
60 um at the top), in an even number, so that it starts and ends on the side
of its ports. No chain ends on the first stage of the reset synchronizer.

The tile's timing views carry the tile's insertion delay as the clock tree
path of ``clk_core`` (2.20 ns at the slow corner and 0.95 ns at the fast one,
latest rising arrival, in run dof_tile-r18). Each corner's view is written on
the extraction scaled as sign-off scales it at that corner. Each input's setup
and hold constraints in the views are timed with the constraints' 5% derates,
hold at an ideal input edge and setup at an input slew of 0.4 ns, and each
input states 0.4 ns as its ``max_transition``, so that the top holds the nets
into the tile to that slew. The timing model alone leaves out the derates and
takes an ideal edge, which was 0.33 ns optimistic on a tile input in run
boxfish_dof-r8.

The top's clock is a designed distribution (run record *Clock distribution*).
A root buffer at the west-edge pin drives a fan buffer and four lines, one to
each tile's clock pin. From the fan buffer one line runs along the spine to
each layer column's strip, west of its bank, and one to the east region's
tap. From each column's strip one line runs to the tap of each band of the
column that holds clock sinks (the spine above the bank, the strip, the side
east of the bank, and the pin channels between the bank's macro pairs), and
two lines run to the column's line buffer macros. Before the taps are
formed, each clock gate's loads are grouped by position (each load joins the
first group whose centre lies within 100 um of it in both directions); the
gate moves to the centre of the group nearest to it, with its enable register
where that register feeds the gate alone, and each further group gets a copy
of the gate at its centre, with the gate's own enable, test enable and clock.
A gate's registers then lie within about 200 um of it, where before they
spread over up to 1.35 mm. The lines are made of
``sg13g2_buf_16`` buffers about 700 um apart, each with its first buffer at
its source, routed on Metal4 and Metal5 under the rule ``clock_trunk`` (twice
the spacing at the default width). Below each tap the tree builder makes a
local tree on that tap's sinks alone, from an ``sg13g2_buf_8`` root with
``sg13g2_buf_8`` and ``sg13g2_buf_4`` buffers, so that it balances the tap's
gated branches against its free registers. The tree stage then delays the
early heads of each tap (a clock gate, or the highest buffer with no gate
below it) by ``sg13g2_buf_4`` buffers at their inputs, levels each tap's
leaf buffers against the tap's registers by resizing them, and gives every
line a chain of ``sg13g2_buf_4`` stages ahead of its last buffer so that its
end arrives at its due time: the registers' mean arrival at every tap, the
tile's mean insertion delay before it at each tile pin (2.107 ns at the slow
corner for the tile of run dof_tile-t7, measured on the routed tile with its
pin driven by an ``sg13g2_buf_16``), and 0.7 ns before it at the line buffer
macros. The mean is set by the latest line at its shortest. No delay gate
sits in any clock path. The stage estimates clock wires at the mean of the
platform's Metal4 and Metal5 values per micron, with the capacitance taken
1.12 times as sign-off takes it at the slow corner.

The SRAM clocks lead the mean register arrival by 0.7 ns at the slow corner on
purpose. The lead covers the macros' hold time on ``A_DIN`` and ``A_ADDR`` (up
to 1.05 ns at the slow corner) with the capture registers' own
clock-to-output, and adds to the read path from ``A_DOUT``.

The repair stage after routing moves no clock branch and adds no cell to a
clock path. In its first two rounds it may resize a line's stages or buffers,
in a session of its own on the extracted wires, to bring the line towards its
due time.

The distribution is signed off in run boxfish_dof-r18. The project's clock
report of that run gives, without derates:

=======================  ===================  ===================
registers                slow corner (ns)     fast corner (ns)
=======================  ===================  ===================
all top registers        3.43 to 3.79         1.48 to 1.69
mean                     3.60                 1.57
SRAM clock pins          2.84 to 2.95         1.22 to 1.31
tile clock pins          1.41 to 1.50         0.61 to 0.69
tile registers, mean     3.52 to 3.60         1.50 to 1.58
=======================  ===================  ===================

The tile figures add the tile's mean insertion with its pin driven by an
``sg13g2_buf_16`` (2.107 ns slow, 0.894 ns fast) to each tile pin's arrival.
Flat timing of both levels puts each tile's registers from 0.031 ns before to
0.053 ns after the top's mean at the slow corner, and within 0.043 ns of it at
the fast corner (run boxfish_dof-r18). Release 1.1's tree, from the west pin
by the tree builder with chains of ``sg13g2_dlygate4sd3_1`` and corrections
after routing, put the registers at 6.14 to 7.20 ns at the slow corner (mean
6.56 ns, run boxfish_dof-r14).

Floorplan
---------

The top is a 5:2 rectangle. Its height is set by one bank, the spine and a
tile, and its width follows. Column N holds bank N with tile N directly above
it, at the tile pitch (tile width plus a 60 um channel), packed from the west
edge. A bank stacks its four macros in R0 and MX, as two mirrored pairs whose
pins face a common horizontal channel that holds the pair's capture and write
registers. On the west side of each bank, under the input half of its tile, a
vertical strip carries layer N's bus north from its pins and the read stacks up
into the tile. The macros block Metal1 to Metal4 and Metal5 runs horizontally,
so no signal crosses a macro from south to north. The spine is a horizontal
band between the banks and the tiles, with the column stack registers, the
packet decoder and the sequencer. It carries the four tiles' outputs east. The
width that the 5:2 outline adds beyond the four columns holds the compositor,
the output stage and the output pins.

Every layer bus and the output bus are on the south edge, west to east: layers
0 to 3, then the output. Within a bus the order is data bit 0 to 29, then the
flags, then valid and ready. Clock, reset and scan pins are on the west edge.

The tile is a 3:2 rectangle at 58% utilization, counted at placement with the
scan flops in, and is sized from the scan-inserted area of its first
synthesis. Its ports are all on the south edge, facing the spine. Inputs enter
on the west half and outputs leave on the east half. The gather and normalize
datapath runs west to east in bit-ordered slices that the slice placement
script places and fixes after the scan swap.

Sizes
~~~~~

The sizes below follow from the synthesis at R = 3 and the macro abstract
(784.48 x 336.46 um), as the floorplan stages derived them in runs dof_tile-p7
and boxfish_dof-p9. The floorplan scripts derive them again from every
synthesis until the outline is frozen.

=====================  ===========================================  ===================
size                   rule                                         um
=====================  ===========================================  ===================
tile core area         scan-inserted cell area over 0.58            1,020,096 um2
tile die               3:2, whole rows and sites                    1247.52 x 831.60
bank                   four macros, two 80 um pin channels, 20 um   784.48 x 1534.72
                       gap, in whole rows
spine                  120 um in whole rows                         120.92
top core height        bank, spine and tile                         2487.24
column pitch           tile width and the 60 um plain channel       1307.52
strip                  176 um in whole sites                        175.68
east region            core width less four columns                 1024.32
top die                height with margins, 5:2                     6274.56 x 2509.92
=====================  ===========================================  ===================

The tile is twice the planned 0.9 x 0.6 mm, because its logic is twice the
estimate (see the run record *Tile size against the gather reach*). Its
measured size, about 38,000 logic cells at R = 3 (run dof_tile-s3), is the
corrected planned size. The column pitch therefore exceeds the bank and strip
by about 347 um, which lies east of each bank
under the tile's output half and is kept free of logic by a soft blockage.

Power
-----

The tile's grid is Metal1 rails, sparse Metal4 straps to join them, and Metal5
straps that are also its supply pins. The top's grid is TopMetal1 and
TopMetal2, with TopMetal2 straps as the block pins. TopMetal1 reaches each
tile's Metal5 pins, and Metal5 straps over each SRAM cross its Metal4 supply
pins. The static IR-drop limit of 3% per rail is split 1.5% for the tile and
1.5% for the top, because the drops of the two levels add. Every TopMetal2 line
wider than 5 um keeps 5 um from a parallel neighbour that runs beside it for
over 50 um.
