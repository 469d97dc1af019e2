boxfish-dof interface
=====================

This is what you see at the ports of ``boxfish_dof`` and of its tile
``dof_tile``. The function behind the ports, the arithmetic and the timing of
fields and lines are in the specification (*boxfish-dof specification*). Every
port is synchronous to the rising edge of ``clk_core`` except ``rst_n``.

Top ports
---------

``N`` is the layer, 0 to 3.

=====================  ====  =====  =================================================
port                   dir   width  meaning
=====================  ====  =====  =================================================
``clk_core``           in    1      clock, 100 MHz in ``func``, 25 MHz in ``shift``
``rst_n``              in    1      asynchronous reset, active low
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      test mode: reset bypass, SRAMs disabled
``scan_in``            in    12     scan chain inputs
``scan_out``           out   12     scan chain outputs
``lN_data``            in    30     pixel (Y 9:0, C 19:10, key 29:20) or configuration word
``lN_sof``             in    1      first pixel of a field
``lN_eol``             in    1      last pixel of a line
``lN_cfg``             in    1      the beat is a configuration word
``lN_valid``           in    1      beat valid
``lN_ready``           out   1      beat accepted, from a register
``o_data``             out   30     composite Y 9:0, C 19:10, key 29:20, shaped
``o_sof``              out   1      first pixel of a field
``o_eol``              out   1      last pixel of a line
``o_err``              out   1      input format error, one-cycle pulse
``o_valid``            out   1      composite pixel valid, no back-pressure
=====================  ====  =====  =================================================

A beat is transferred in a cycle in which ``lN_valid`` and ``lN_ready`` are
both high. Every output comes from a register.

Tile ports
----------

=====================  ====  =====  =================================================
port                   dir   width  meaning
=====================  ====  =====  =================================================
``clk_core``           in    1      clock
``rst_n``              in    1      reset from the top's synchronizer, active low
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      test mode
``scan_in``            in    2      scan chain inputs
``scan_out``           out   2      scan chain outputs
``col_taps``           in    150    five 30-bit pixels of one column, newest line in 29:0
``col_rows``           in    5      bit k: line i − k of the column lies inside the field,
                                    the same for every column of a line, with bit 2
                                    always set
``col_valid``          in    1      column valid
``col_sof``            in    1      first column of output line 0
``col_sol``            in    1      first column of an output line
``col_pad``            in    1      pad column past the end of the line
``cfg_we``             in    1      shadow set write
``cfg_addr``           in    3      shadow word, 0 to 4 as the packet's word index
``cfg_wdata``          in    24     shadow word value
``px_data``            out   31     Y′ 10:0 signed, C′ 20:11 signed, K 30:21
``px_depth``           out   24     depth z at the pixel, signed
``px_valid``           out   1      pixel valid
``px_sof``             out   1      pixel 0 of output line 0
``px_eol``             out   1      last pixel of an output line
=====================  ====  =====  =================================================

Every tile port is registered on the tile's side. The tile needs no idle cycle
between lines or fields.

Configuration packet
--------------------

A configuration beat has ``lN_valid`` and ``lN_cfg`` high. Its ``lN_sof`` and
``lN_eol`` are ignored. The 30-bit word is laid out as follows.

=========  ================================================================
bits       meaning
=========  ================================================================
23:0       payload
26:24      word index
27         last word of the packet
29:28      reserved, must be 0
=========  ================================================================

=======  ==================  ==============  ==================================
index    word                format          meaning
=======  ==================  ==============  ==================================
0        ``c0``              signed Q24      depth at x = 0, y = 0
1        ``slope_x`` (A)     signed Q16.8    depth step per pixel
2        ``slope_y`` (B)     signed Q16.8    depth step per field line
3        ``focus``           signed Q24      depth in focus
4        ``aperture``        unsigned Q4.20  radius in pixels per depth unit
5        ``width``           bits 11:0       active width W, layer 0 only
6        ``lines``           bits 10:0       lines per field H, layer 0 only
=======  ==================  ==============  ==================================

A packet is a run of configuration beats with word indices 0, 1, 2 and so on,
without gaps, whose last word is word 4 or word 6. Packets on layers 1 to 3
may carry words 5 and 6, which are then ignored. The payload bits above the
width and line fields are ignored. A packet is discarded whole,
and ``o_err`` pulses, when:

* a word index is not the next one expected (the unexpected word is discarded
  with the rest, even when it is a word 0),
* the last-word bit is set on a word other than 4 or 6, or is missing on word 6,
* a reserved bit is set,
* layer 0's width is odd, below 16 or above 2048, or its line count is below
  4 or above 1024, which are checked when word 6 arrives,
* a pixel beat of the same layer leaves its skid buffer while the packet is
  partly staged (a packet cut off by a field start is one case).

``o_err`` pulses for every word that a rule discards, so the later words of a
discarded packet, which are then unexpected, pulse too.

Registers
---------

The block has no register port. Its settings are carried by the packets and
held in these sets.

==========================  =====  ============================  ===========================
set                         level  written                       read
==========================  =====  ============================  ===========================
staging buffer, per layer   top    each configuration beat       copied to pending when whole
pending set, per layer      top    a whole packet                at the input field start
active W and H              top    input field start             input lines, column feed, flush
shadow set, per tile        tile   ``cfg_we``                    at the tile's first column
active set, per tile        tile   first column of the field     every pixel of the field
==========================  =====  ============================  ===========================

=============  =====  ==========  ===========
word           width  reset       set
=============  =====  ==========  ===========
``c0``         24     0           pending, shadow, active
``slope_x``    24     0           pending, shadow, active
``slope_y``    24     0           pending, shadow, active
``focus``      24     0           pending, shadow, active
``aperture``   24     0           pending, shadow, active
``width``      12     1920        pending, active (top)
``lines``      11     540         pending, active (top)
=============  =====  ==========  ===========

Error pulse
-----------

``o_err`` is a one-cycle pulse from a register. Causes that meet in one cycle
give one pulse. It pulses for:

==========================  ===============================================================
cause                       seen as
==========================  ===============================================================
short line                  ``lN_eol`` joined before pixel W − 1
long line                   more than W beats before ``lN_eol``, a line of W + 1 beats
                            included
lost line end               16 beats dropped after pixel W − 1 without ``lN_eol``
early field start           a pixel beat with ``lN_sof`` inside a field, or one that rule 4
                            drops in seek
stray pixels                pixel beats discarded while a layer seeks ``lN_sof``, at the first
                            discarded beat, once a field
lost field                  a field dropped by the join's rule 7, and once more for an
                            ``lN_sof`` beat of the lost field that a layer drops two or more
                            lines from the lost field's start
bad packet                  any discard rule of the configuration packet
==========================  ===============================================================

It never pulses for clean traffic, nor for the beats that the inputs discard
after reset before the first field start. A field that rule 7 loses pulses
``o_err``, also after a reset.

Requests on one resource
------------------------

==============================================  ===================================================
requests that meet                              outcome
==============================================  ===================================================
read and write of one SRAM address              never in one cycle: odd pixels read and even pixels
                                                write, and address k − 1 of the oldest slot is
                                                rewritten only after it was read for the same pair
the four layers' beats at the join              one pixel is joined from all four in one cycle,
                                                configuration beats leave each skid buffer at once
configuration beat and pixel beat of one layer  taken in stream order through the skid buffer
shadow write and shadow-to-active move          in one cycle the active set takes the shadow's old
(tile, same cycle)                              value and the write lands in the shadow. The top
                                                writes only in the five cycles after the input
                                                field start, two input lines before the move
packet and the input field start                a layer's beats leave its buffer in stream order,
                                                so a packet sent ahead of its ``lN_sof`` is whole
                                                before the field start, and one completed after
                                                the field start waits for the next one
field start during the flush lines              the ``lN_sof`` beat waits at the head of its buffer
                                                until the second flush line has been fed
``lN_sof`` on one layer inside a field          that layer is padded with key-0 pixels for the
                                                rest of the field, and its ``lN_sof`` beat starts
                                                the next field, in step where it started a new
                                                source field. When it started none, the next
                                                field gets the rest of the layer's source field,
                                                and the layer is padded from its next ``lN_sof``
                                                on, or seeks past it where that comes at the
                                                field end. It drops the source field that this
                                                next ``lN_sof`` starts and joins the field after
                                                in step. The join takes the first ``lN_sof`` for
                                                such a stray when it came on pixel 0 of a line or
                                                line 0 of the field that it started is short, and
                                                the lines that the layer joined in full before it
                                                and before the next one, each in its own field,
                                                add up to exactly H; otherwise both are real field
                                                starts, so a source field cut short on pixel
                                                p > 0 with the next ``lN_sof`` at once costs only
                                                its rest. A stray in a source field that also has
                                                a line more or less than H, and two real field
                                                starts whose lines add up to exactly H, the first
                                                on pixel 0 of its line, leave the layer one field
                                                behind or ahead until the next reset
layers out of step within a line                short lines are padded, beats past W are dropped,
                                                and all layers start the next line together. A
                                                layer that has dropped 16 beats past pixel W − 1
                                                takes its ``lN_eol`` as lost, is padded for its
                                                next line and joins the line after in step
reset during a transfer                         the beat is lost, each input seeks ``lN_sof``. The
                                                join counts the lines that each layer begins
                                                from the reset. Where they differ by two or more
                                                when an ``lN_sof`` is held, that field is lost
                                                (rule 7) and all four start together at the next
                                                one, whatever the speeds of the sources, the
                                                height of the next field and the pixel beats
                                                without flags that a layer sends ahead of it.
                                                Where the lost field's H is known, a layer that
                                                dropped its ``lN_sof`` counts no line past the
                                                lost field's end, so a short stray line or whole
                                                lines too many that it sends ahead of the next
                                                field leave this outcome as it is. H is not
                                                known where the reset cleared the lost field's
                                                packet before any field start. There a short
                                                stray line or one line too many keeps this
                                                outcome only while another layer that dropped
                                                the lost field's ``lN_sof`` sends none, and two
                                                or more lines too many lose the next field as
                                                well (*boxfish-dof specification*, section Join
                                                and realignment, the list of limits). Layers two
                                                to H − 1 lines apart at the reset, with H that
                                                of the lost field, cost one more ``o_err`` pulse
==============================================  ===================================================
