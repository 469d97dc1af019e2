Join realignment
================

The join's realignment rules did not keep the promises of the specification
(*boxfish-dof specification*, section Join and realignment) and of the
interface (*boxfish-dof interface*, section Requests on one resource) on four
kinds of legal streams that carry one format error or a reset at a field
start. Each cause lay in ``layer_join``, and each mend came in commit 9d86090
with bench phases of ``+test=realign_lost`` that fail on the RTL of commit
8a8f5c6 and pass on 9d86090. The runs below are ``signoff run
signoff/boxfish_dof.toml --only design,bench -j 4``, once with the three RTL
files of 8a8f5c6 (``layer_join.sv``, ``field_sequencer.sv``,
``boxfish_dof.sv``) in a scratch copy and once with those of 9d86090, both with
the bench of 9d86090.

Causes and mends
----------------

Rule 7 fired again on its own skew
    A layer without its ``lN_sof`` discards two lines while the others wait,
    so rule 7 drops the waiting layers' ``lN_sof`` beats. They then discard
    the lost field two lines behind that layer, which meanwhile reaches the
    next ``lN_sof`` and waits, so their last two line ends lost the next field
    as well. With sources that offer a beat in every cycle no field was joined
    again. A reset right after layer 0 took its ``lN_sof`` (design review R1)
    ends the same way. The layers that rule 7 sends to seek now get an
    allowance of line ends, the seek ends of the layer that lost the field,
    which they may discard during the next wait before their line ends count.

A layer idle in seek when rule 7 fired stayed a field apart
    Rule 7 dropped only the beats held in ready, so a layer whose source sent
    the lost field late held that field's ``lN_sof`` and was joined with the
    others' next field for good. A seeking layer that has not begun a field
    now drops its next ``lN_sof`` (skip) and takes no part in rule 7 until it
    holds an ``lN_sof``.

A stray ``lN_sof`` inside a source field left the layer a field behind
    Rule 4 starts the next field from the held beat. When that layer met its
    real next ``lN_sof`` inside the field started that way, it held it again,
    and the offset stayed. A layer whose two fields' full lines add up to H or
    fewer at the second ``lN_sof`` now drops that source field (skipfield) and
    joins the next one in step. A source that sends fields of H/2 lines or
    fewer back to back therefore loses one of them in every second field.

A line 17 or more beats too long, or a lost ``lN_eol`` at W 16, left the layer a line off
    Tail took the ``lN_eol`` as lost on the 16th dropped beat and then ended
    the drop at the next ``lN_eol``, whether that ended the long line itself
    or the layer's next line. The drop is now counted from pixel W − 1 and
    ends only at an ``lN_eol`` that is the W-th or a later beat dropped.

The reading of rule 7 with an allowance came from the bench's existing phase
"reset with skewed field starts" of ``+test=reset``: a first mend that kept
the layers sent to seek out of rule 7 until they next held an ``lN_sof``
joined layer 0 one field apart there for good, because layer 0 was a field
ahead of the others and not behind. With the allowance its line ends run past
it, and a second field is lost before the four start together, as before.

Bench phases
------------

Each phase checks the bench's model, the number of fields lost, that every
layer of every joined field comes whole from the right source field, the
padded spans and the exact ``o_err`` count.

====================================================  ==========================================  ==========================
phase of ``+test=realign_lost``                       RTL of 8a8f5c6                              RTL of 9d86090
====================================================  ==========================================  ==========================
lost field start, sources always offering, W 16       no progress for 30,000 cycles, 5 failures   6 fields joined, 1 lost
lost field start, sources always offering, W 34       1 field of 6 joined, 5 failures             6 joined, 1 lost
reset after the field start of layer 0, W 16          1 field of 5 left the output, 5 failures    5 joined, 1 lost
reset after the field start of layer 0, W 34          1 field of 5 joined, 5 failures             5 joined, 1 lost
sof inside a source field, W 24                       4 fields joined of 5, 122 failures          5 joined
lost field start while a layer is idle, W 24          3 fields joined of 4, 241 failures          4 joined, 1 lost
sof inside a source field, then lost field start      5 fields joined of 6, 257 failures          6 joined, 1 lost
sof inside a source field, then an idle layer         5 fields joined of 6, 241 failures          6 joined, 1 lost
lines 17 and 39 beats too long, W 40                  399 failures                                4 joined, 0 failures
lost line end at W 16                                 142 failures                                4 joined, 0 failures
====================================================  ==========================================  ==========================

Every other bench test passes on 9d86090 unchanged, among them
``+test=realign`` and ``+test=reset``, whose phases "lost line end" and "reset
with skewed field starts" now meet the new rules 3 and 7. On 8a8f5c6 the
phase "lost line end" fails against the new bench model, since its line 20
beats too long at W 32 now costs the layer its next line and no more.

Not run here: the bench phases against the gate-level netlist, other than
through sign-off's ``gatesim`` check of the clean run.
