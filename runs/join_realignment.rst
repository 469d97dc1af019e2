Join realignment
================

This record holds six mends. The first, of commit 9d86090, gave rule 7 an
allowance and a skip flag and counted the drop after a lost ``lN_eol`` from
pixel W − 1. The second, of commit cc37878, replaced the allowance and the
skip flag by the lines that each layer has begun and changed the test of rule
4; the section *Second mend* gives it. The third, of commit bad81bd, keeps
rule 4 from taking a real field start on pixel p > 0 for a stray and widens
rule 7's zone to H − 1 lines (section *Third mend*). The fourth, of commit
eb87f68, places a lost field's ``lN_sof`` by the passed layers' own lines
instead of the packets' H, and clears passed at a later loss (section *Fourth
mend*). The fifth, of commit d5f6422, counts the lines that the passed layers
have ended rather than begun (section *Fifth mend*). The sixth, of commit
fa16761, gives the lost field an end, its start plus the H of the pending set
at the loss, and places the next ``lN_sof`` by it wherever that H is known
(section *Sixth mend*). The specification states the rules as they are now.

First mend
----------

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

Causes and mends of the first mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Bench phases of the first mend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Second mend
-----------

Four kinds of legal input still left one layer joined a field apart from the
others for every later field, without a further ``o_err``. Each cause lay in
``layer_join``; the mend is commit cc37878, with the phases of bench
``+test=realign_fields``.

A stray ``lN_sof`` in line 0 was never tested
    The split test of rule 4 was made only for an ``lN_sof`` met inside the
    field that the held stray started. After a stray in line 0 that field
    ends with the source field, so the layer's next ``lN_sof`` came in seek,
    where it was held as a field start. The test is now also made on the
    first ``lN_sof`` met in seek after that field, armed when the field
    starts so that the held stray itself is not taken.

Rule 7 gave skip by whether a seeking layer had started
    After a reset, a layer whose source paused inside the lost field had
    begun it without discarding anything, and stray beats between fields
    began no field, so the flag that gave skip was wrong both ways.

Rule 7 counted on the layers discarding at one speed
    The allowance of the layers sent to seek was the losing layer's seek
    ends, right only when they lagged it by exactly that many lines plus one,
    and rule 7 counted the line ends a layer discarded while another waited.
    With sources of different speeds, or a reset followed by one slow source,
    a second field was lost and the layers ended a field apart.

    Each layer now counts the lines it begins in seek since the last field
    end or reset. A layer that holds its ``lN_sof`` while another has begun
    two or more lines more loses that field; a layer that has not dropped the
    lost field's ``lN_sof`` takes the next one it meets at or before the lost
    field's start, or up to H/2 lines after it, for the lost field's. Only the
    lines begun count, so the outcome does not depend on the speeds. The
    allowance, the started flag and the skip flag are gone.

Two early field starts were taken for a stray
    The split test took the first ``lN_sof`` for a stray whenever the two
    line counts added up to H or fewer. A stray in an otherwise clean field
    gives exactly H, so the test now takes exactly H.

Runs
~~~~

The phases were run with the bench's Verilator build (the command line of
sign-off's bench check, ``+verilator+seed+1 +test=realign_fields
+period_ns=10``), once as the bench of 28976fe with the phases of
``+test=realign_fields`` added, against the RTL of 28976fe, and once as the
bench of cc37878 against its RTL. Each phase checks the number of fields
lost, that every layer of every joined field comes whole from the right
source field, the padded spans and the ``o_err`` count; the bench's own model
of the join follows the rules of its RTL in each build.

===========================================================  =======================================  ==========================
phase of ``+test=realign_fields``                            RTL of 28976fe                           RTL of cc37878
===========================================================  =======================================  ==========================
sof on pixel W/2 of line 0, layer 1, W 24                    12 failures (fields 3 and 4 off)         5 joined, 0 failures
sof on pixel W/2 of line 0, layer 3, W 16                    12 failures                              5 joined
sof on pixel W/2 of line 0, layer 0, W 34                    12 failures                              5 joined
reset after the field start of layers 0 and 3, W 16          4 fields joined of 5, 18 failures        5 joined, 1 lost
reset after the field start of layers 0 and 3, W 34          4 fields joined of 5, 18 failures        5 joined, 1 lost
lost field start on layer 0, three stray beats on layer 2    16 failures                              4 joined, 1 lost
lost field start on layer 3, three stray beats on layer 1    16 failures                              4 joined, 1 lost
lost field start on layer 2, the others withhold 50%         2 lost, 5 joined of 6, 25 failures       6 joined, 1 lost
lost field start on layer 0, the others withhold 20%         2 lost, 5 joined of 6, 25 failures       6 joined, 1 lost
lost field start on layer 3, the others withhold 5%          6 joined, 1 lost, 0 failures             6 joined, 1 lost
reset in field 2, then layer 1 withholds 20%                 1 lost, 5 joined of 6, 78 failures       6 joined, 0 lost
reset in field 2, then layer 2 withholds 20%                 1 lost, 5 joined of 6, 78 failures       6 joined, 0 lost
fields 1 and 2 of layer 2 end at line 2, W 24                5 joined of 6, 9 failures                6 joined, 0 failures
field 1 of layer 0 ends at line 2, field 2 of all at line 3  5 joined of 6, 22 failures (a)           6 joined, 0 failures
===========================================================  =======================================  ==========================

(a) On 28976fe the whole run stops at the bench's watchdog of 400,000 cycles
before this last phase ends, since each failing phase waits 30,000 cycles for
a field that never comes, so this phase was run alone in a build whose
``+test=realign_fields`` holds only it: no progress for 30,000 cycles, and
layer 0 of joined field 3 onward comes from the wrong source field.

The phase at 5% passes on both; why the allowance of 28976fe held there was
not traced. Every other
bench test (``cases``, ``workload``, ``random`` with seeds 1 and 2,
``realign``, ``realign_lost``, ``config``, ``blanking``, ``reset``, ``arith``)
passes on cc37878 unchanged, among them the phases "reset with skewed field
starts" of ``+test=reset`` and "skewed field starts after a reset" of
``+test=realign_lost``, where a layer three lines behind the others after a
reset now drops its ``lN_sof`` as the lost field's, with the second ``o_err``
pulse those phases expect (the bench's model, run with ``+verbose``, prints
"drops the lost field start at line 3" there).

A sign-off run of the bench of cc37878 (``signoff run
signoff/boxfish_dof.toml --only lock,design,bench,coverage,mutants -j 4`` in a
scratch copy) passed ``bench`` and ``mutants`` and left two survivors in the
new join: mutant 27, ``lines_done == 11'd0`` stuck at 0 in the split flag of
layer 2 (no phase put a stray in line 0 on layer 2), and mutant 99,
``ready[3]`` inverted in the drop of a held beat as the lost field's (no phase
had layer 3 hold its ``lN_sof`` a line ahead of the others when the field was
lost). The bench now runs the line-0 stray on all four layers and two phases
in which the layer with stray beats holds its ``lN_sof`` at once. Each
mutation, applied by hand to a scratch copy of the RTL and run with the bench
of the next commit, fails ``+test=realign_fields``: mutant 27 in "sof on
pixel W/2 of line 0 inside a source field on layer 2, W 24" (4 fields joined
of 5), mutant 99 in "lost field start on layer 1, three stray beats on layer 3
and its field start at once, W 24". The same sign-off run failed
``coverage``: the coverage build of the bench stopped with an assembler error
(a symbol defined twice) because the new tasks were called from several
places, which inlines each once per call; each is now called from one loop.

The reference model's checks ``split_line0`` and ``early_starts`` pass on
cc37878, and each fails with its fault (``--fault split_line0``: field 2's
errors lack the dropped ``lN_sof``; ``--fault early_starts``: 4 fields joined
of 5).

The first two limits listed after rule 7 in the specification were found by
reasoning and then run through the reference model, which applies rule 4 as
the block does (short Python scripts outside the repository, on 24 x 6 fields
built as in the model's ``split_field`` check): with layer 1's fields 1 and 2
of three lines each, joined fields 3 and 4 take layer 1's source fields 4 and
5; with a stray ``lN_sof`` at pixel 12 of line 2 in a field of seven or of five
lines, joined fields 3 to 5 take layer 1's source fields 2 to 4. Rule 7 cannot
see either, since every layer then holds its ``lN_sof`` at the field end. The
third limit, after a reset with the sources about H/2 lines apart, comes from
reasoning only and was not run.

Timing of the second mend
~~~~~~~~~~~~~~~~~~~~~~~~~

The first clean run started on 74029df placed the top with -0.828 ns of setup
slack at the slow corner (r18: +0.315 ns), after the placement stage's own
repair (``placement: worst setup slack`` in its log). An ``openroad`` timing
session on that placement, with the stage's constraints and parasitics
estimated from placement, gave the worst path from
``u_join.g_layer[0].position_q[1]`` to ``u_join.lost_q[11]``: the compare of
the positions (a 12-bit add and compare) into the loss, and a chained maximum
of four positions into the lost field's start, about 65 cells. The same
compare fed the field start into ``u_decoder.g_layer[0].take_q`` and the skid
buffers (-0.203 ns). That run was stopped. Commit 5b60217 registers the
compare, taken from the next positions so that it holds in its own cycle,
registers the zone's difference from the lost field's start and compares it
with H in its own cycle, and takes the maximum as a tree. Every bench test
passes on it. A development build of the top on the tile of that run (not a
clean run) placed at +0.189 ns, and the clean run r19 of 5b60217 placed at
+0.189 ns as well.

Not run here: these phases against the gate-level netlist, other than through
sign-off's ``gatesim`` check of a clean run.

Third mend
----------

The rebuilt rules 4 and 7 left two faults, each with legal input that carries
one format error (in one case also a reset in mid-traffic). Both lay in
``layer_join``; the mend is commit bad81bd, with the phases of bench
``+test=realign_cuts``.

A field cut short in line 0 dropped the layer's next source field
    Rule 4's test in seek took every field start held in line 0 for a stray,
    from the line count alone. A source field that ends after p pixels of line
    0 and starts the next at once puts a real ``lN_sof`` on pixel p, and the
    field started from it ends with its source field, so the layer met its
    next ``lN_sof`` in seek and dropped it with that whole source field. A
    stray on pixel p > 0 leaves the rest of its source line, W − p beats, as
    line 0 of the field started from it, while a real start gives a whole
    line 0. The join now keeps, with split, whether the held beat came on
    pixel 0 of a line or line 0 of its field ended short, and makes both the
    seek test and the test inside a field only where one holds. Two real
    starts on pixel 0 whose lines add up to exactly H stay ambiguous with a
    stray on pixel 0 and are listed as a limit.

A layer more than H/2 lines behind the lost field's start was never paired
    The zone of rule 7 ended H/2 lines after the lost field's start, and a
    passed layer stays out of every later zone until a field starts. A layer
    whose ``lN_sof`` lay more than H/2 and less than H − 1 lines after the
    start held it, lost the next comparison, and once every layer was passed
    the two groups lost fields in turn and no field was joined again. With
    exactly H − 1 lines the field started with that layer a field behind for
    good. The zone now reaches H − 1 lines after the start, and an ``lN_sof``
    H or more lines after it is taken as the next field's.

Runs of the third mend
~~~~~~~~~~~~~~~~~~~~~~

The phases were run with the bench's Verilator build (``+verilator+seed+1
+test=realign_cuts +period_ns=10``), once with the RTL of 4bbace5 and the
bench of bad81bd whose model of the join was set back to the rules of 4bbace5
(no pixel-0 or short-line-0 condition, zone H/2), and once as commit bad81bd.

=================================================================  ==========================================  ===============================
phase of ``+test=realign_cuts``                                    RTL of 4bbace5                              RTL of bad81bd
=================================================================  ==========================================  ===============================
field 1 of layer 1 ends after 12 pixels of line 0, W 24            4 joined of 5, 10 failures (a)              5 joined, 1 ``o_err``
field 1 of layer 3 ends after 1 pixels of line 0, W 16             4 joined of 5, 10 failures                  5 joined, 1 ``o_err``
field 1 of layer 0 ends after 33 pixels of line 0, W 34            4 joined of 5, 10 failures                  5 joined, 1 ``o_err``
field 1 of layer 2 ends after 5 pixels of line 0, W 16             4 joined of 5, 10 failures                  5 joined, 1 ``o_err``
fields 1 and 2 of layer 2 end on pixels 7 and 21 of lines 2 and 3  4 joined of 5, 9 failures                   5 joined, 2 ``o_err``
fields 1 and 2 of layer 1 end on pixels 20 and 31                  4 joined of 5, 9 failures                   5 joined, 2 ``o_err``
field 1 of layer 1 has 3 lines more than H 5, W 16                 2 joined of 5, 14 lost, 4 failures          5 joined, 2 lost, 3 ``o_err``
field 1 of layer 3 has 5 lines more than H 8, W 34                 2 joined of 5, 14 lost, 4 failures          5 joined, 2 lost, 3 ``o_err``
field 1 of layer 0 has 6 lines more than H 8, W 24                 2 joined of 5, 14 lost, 4 failures          5 joined, 2 lost, 3 ``o_err``
field 1 of layer 2 has 4 lines more than H 5, W 24                 5 joined, 18 failures (a field apart)       5 joined, 2 lost, 3 ``o_err``
field 1 of layer 0 has 5 lines more than H 6, W 16                 5 joined, 21 failures (a field apart)       5 joined, 2 lost, 3 ``o_err``
field 1 of layer 2 ends after two lines, reset in line 2, W 24     1 joined of 5, 10 lost, 4 failures          5 joined, 2 lost, 2 ``o_err``
field 1 of layer 1 ends after two lines, reset in line 2, W 16     1 joined of 5, 10 lost, 4 failures          5 joined, 2 lost, 2 ``o_err``
=================================================================  ==========================================  ===============================

(a) Joined fields 3 and 4 take the layer's source fields 4 and 5, and the
phase waits 30,000 cycles for a field that never starts.

"Lost" counts the bench model's lost fields, in which an ``lN_sof`` dropped
two or more lines from the lost field's start counts as a second loss with its
own ``o_err`` pulse. In each phase with extra lines or the reset exactly one
source field (field 2) is missing from the output, and every later field
comes whole from its source field on all four layers. The eleven earlier bench
tests pass on bad81bd unchanged. The reference model's rule 4 follows the
block, and its new checks ``cut_line0`` and ``cut_twice`` pass and fail with
their faults (``python3 model/check_model.py``, 19 checks; ``--fault
cut_line0`` and ``--fault cut_twice``: 4 fields joined). The model leaves rule
7 out, so the extra-line and reset phases have no model check.

Not run here: these phases against the gate-level netlist, other than through
sign-off's ``gatesim`` check of a clean run.

Timing of the third mend
~~~~~~~~~~~~~~~~~~~~~~~~

The clean run r20 of commit d46a759 placed the top at +0.074 ns, with the
worst path into ``u_join.beyond_q``, the zone's distance from the lost
field's start. After routing, the repair stage's rounds read that path at
-0.267, -0.319, -0.414 and -0.674 ns (round figures in the stage's log), and
round 5 stopped in ``repair_design`` with RSZ-0074 on the net of
``u_join.g_layer[3].state_q[0]``, the path's start. Round 2's worst path:

.. code-block:: text

    u_join.g_layer[3].state_q[0]   launch clock 3.904 ns
    ...  ready, loss, maximum of the losers' positions, subtraction (about 30 gates)
    rebuffer21330 .. rebuffer21336, rebuffer23125   8 x sg13g2_buf_2 in series, 0.99 ns
    u_join.beyond_q[45]/D          arrival 13.423 ns, capture clock 3.479 ns
    slack -0.319 ns

The lost field's start was a maximum tree of the losing layers' positions,
three 12-bit compares in series behind the loss. Commit 38aa3f9 takes the
pairwise order of the positions from registers and lets the loss select the
latest loser. The function is the same: ``yosys`` with ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 2`` and ``equiv_status -assert``
on the old and new ``layer_join`` (reset flops made synchronous by
``async2sync``) proves all 582 equivalence points, and the same script with
one ``>=`` of the new compares made ``>`` leaves 12 unproven. All twelve bench
tests pass on 38aa3f9. A development placement of the top on the tile of run
r20 (the flow's placement stage in a scratch copy, not a clean run) gives:

========================  ===========================  ================================
endpoint group            r20 placement (d46a759)      development placement (38aa3f9)
========================  ===========================  ================================
``u_join.beyond_q``       +0.074 ns                    +0.905 ns
``u_join.too_low``        +0.430 ns                    +1.304 ns
``u_join.lost_q``         +2.370 ns                    +2.777 ns
worst of the top          +0.074 ns (join)             +0.112 ns (packet decoder)
========================  ===========================  ================================

The eight ``rebuffer`` cells in series were placed by the placement stage's
timing repair, and the repair stage never removes buffers. Whether 38aa3f9
closes the routed top is not known until its own layout is run. The same
development copy was routed and taken through the repair stage: it began at
-1.410 ns setup and -0.160 ns hold (r20: -2.401 and -0.204 ns) and ended
round 1 at +0.076 ns setup and -0.022 ns hold (r20: -0.267 and -0.063 ns);
its later rounds were not awaited.

Fourth mend
-----------

Two faults remained in rule 7, each with legal input: a reset in mid-traffic
with a change of H, or one or two format errors. Each made the block lose
every later field, or join one layer a field apart for every later field,
until the next reset. Both lay in ``layer_join``; the mend is commit eb87f68,
with new phases of bench ``+test=realign_cuts``.

A lost ``lN_sof`` or a reset before a taller field lost every later field
    A layer whose ``lN_sof`` of the lost field was missing, or was taken just
    before a reset, meets its next ``lN_sof`` exactly the lost field's H lines
    after the lost field's start. The zone compared that distance with the
    pending H of the packet decoder, which by then held the next field's H
    from layer 0's packet, so a taller next field put the beat inside the zone
    and the layer dropped the next field's start. After a reset the lost
    field's H is not known at all, because the reset returns the pending H to
    its reset value and the lost field's packet came before it. The join now
    reads no H for this. A layer that is not passed drops the ``lN_sof`` that
    it holds or meets as the lost field's once a passed layer has begun more
    lines, and holds it for the next field once a passed layer holds its own
    next ``lN_sof`` no further on. Until one of the two is seen it holds the
    beat and cannot lose it, so the outcome does not depend on the speeds of
    the sources. The subtraction and compare with H leave the join's late
    path (the registered compares are of positions only).

A second lost field before a field start lost every later field
    ``passed`` was cleared only at a field start. Layers passed at a first loss
    stayed out of the zone of a second loss, held the second lost field's
    ``lN_sof`` and lost it in turn once the others had begun two lines more,
    and from then on each group held the next field's ``lN_sof`` while the
    other was two lines ahead. A loss now clears ``passed`` on the layers that
    do not lose it.

Runs of the fourth mend
~~~~~~~~~~~~~~~~~~~~~~~

The phases were run by ``signoff run signoff/boxfish_dof.toml --only bench -j
4``, once in a work tree of c8f6f94 with the bench of eb87f68 whose model of
the join was set back to the rules of c8f6f94 (zone up to the pending H − 1,
passed kept across losses), and once with eb87f68. Figures are those of the
phase summaries of ``+test=realign_cuts``.

==========================================================================  ==========================================  ===============================
phase of ``+test=realign_cuts``                                             RTL of c8f6f94                              RTL of eb87f68
==========================================================================  ==========================================  ===============================
field 1 of layer 1 has no sof, H 5 then 6, W 24                             4 joined of 5, 23 failures (a)              5 joined, 1 lost, 2 ``o_err``
field 1 of layer 3 has no sof, H 5 then 7, W 16                             1 joined of 5, 9 lost, 4 failures           5 joined, 1 lost, 2 ``o_err``
field 1 of layer 0 has no sof, H 5 then 9, W 34                             1 joined of 5, 9 lost, 4 failures           5 joined, 1 lost, 2 ``o_err``
field 1 of layer 2 has no sof, H 5 then 8, W 24                             1 joined of 5, 9 lost, 4 failures           5 joined, 1 lost, 2 ``o_err``
reset after the field start of layer 0, H 5 then 6, W 16                    4 joined of 5, 23 failures (a)              5 joined, 1 lost, 1 ``o_err``
reset after the field start of layer 0, H 5 then 9, W 34                    1 joined of 5, 9 lost, 4 failures           5 joined, 1 lost, 1 ``o_err``
field 1 of layer 1 has no sof, layer 2 has no eol on lines 1 and 3, H 5     1 joined of 4, 13 lost, 4 failures          4 joined, 3 lost, 4 ``o_err``
field 1 of layer 3 has no sof, layer 0 has no eol on lines 1 and 3, H 8     1 joined of 4, 13 lost, 4 failures          4 joined, 3 lost, 4 ``o_err``
field 1 of layer 0 has no sof, layer 3 ends it after two lines, H 6         1 joined of 4, 14 lost, 4 failures          4 joined, 3 lost, 4 ``o_err``
field 1 of layer 2 has no sof, layer 1 ends it after two lines, H 7         1 joined of 4, 10 lost, 4 failures          4 joined, 3 lost, 4 ``o_err``
==========================================================================  ==========================================  ===============================

(a) One layer is joined a field apart from the others in every later field.

In the phases with two format errors "lost" counts the two lost fields and
the second loss's far ``lN_sof`` beats, with their own ``o_err`` pulse, and
the fourth pulse is for the beats that the layer without ``lN_sof`` discards.
Source fields 1 and 2 are missing from the output, and every later field comes
whole from its source field on all four layers. All twelve bench runs pass on
eb87f68, the other phases of ``+test=realign_cuts`` unchanged. The reference
model leaves rule 7 out, so these phases have no model check.

Not run here: these phases against the gate-level netlist, other than through
sign-off's ``gatesim`` check of a clean run.

Timing of the fourth mend
~~~~~~~~~~~~~~~~~~~~~~~~~

The mend takes the zone's subtraction and its compare with H off the join:
the zone is now a registered compare of two layers' positions and a few gates
of flags. In the clean run r22 of commit eb87f68 the top's synthesis gave
25,686 cells (r20: 26,104), its placement ended at +0.146 ns setup (r20:
+0.074 ns, into ``u_join.beyond_q``), and its repair stage began on the
extracted wires at -0.984 ns setup and -0.076 ns hold (r20: -2.401 and
-0.204 ns), the worst path in the column stack of layer 1:

.. code-block:: text

    Startpoint: g_layer[1].u_stack.flags_1_q[8]
    Endpoint:   g_layer[1].u_stack.taps_2_q[126]
                 13.407   data arrival time
                 -0.984   slack (VIOLATED)

Ten endpoints failed setup at that point. The repair stage's first round
ended at -0.204 ns setup (TNS -0.35 ns) and +0.007 ns hold, with 76 slew, 21
capacitance and 12 fanout misses left at the slow corner. Its worst path runs
from ``g_layer[3].u_skid.head_q[30]`` through the layer's discard and position
count into ``u_join.further_q[11]``, the registered position compare of the
new placement, which takes the same cone as ``too_low``. The run was stopped
after that round, so the routed timing of this join after a full repair, its
sign-off and its own checks are not known.

Fifth mend
----------

One fault remained in rule 7 after eb87f68, with one format error of the most
ordinary kind after a lost field. The mend is commit d5f6422 in
``layer_join``, with new phases of bench ``+test=realign_cuts``.

Stray pixel beats on a passed layer put the next field a field apart
    A position counts every line begun in seek: a discarded beat that follows
    an ``lN_eol`` beat. A passed layer that discards pixel beats without flags
    after the lost field's last line, ahead of its next ``lN_sof``, therefore
    counts one line more than the lost field has. A layer that had not
    dropped the lost field's ``lN_sof`` and held the next field's exactly H
    lines after the lost field's start saw that passed layer further on, took
    the beat for the lost field's and dropped it, and from then on every field
    joined that layer's source field n + 1 with the others' field n. This
    came both after a lost ``lN_sof`` and after a reset that followed a field
    start taken by layer 0 alone, where no packet gives the lost field's H.
    The zone now compares the lines that a passed layer has ended: its
    position, less one while the line that it began last has no ``lN_eol``
    yet. The stray beats begin a line but end none. The registered compare
    ``further_q`` takes the same next positions as before and the same form as
    the ``too_low`` compare, chosen by the passed layer's open line, which
    comes from the beats that seek pops and not from the join's late decision.

Not mended, and found from the rule rather than by a run: a passed layer whose
source gives the lost field whole lines more than H, each with ``lN_eol``,
ends more lines than the lost field has, and can still make another layer
drop the next field's ``lN_sof``. That is a second format error in the lost
field; the specification lists it as a limit.

Runs of the fifth mend
~~~~~~~~~~~~~~~~~~~~~~

The phases were run by ``signoff run signoff/boxfish_dof.toml --only bench -j
4``, once in a work tree of e75b99d with the bench of d5f6422 (whose model of
the join compares lines ended), and once with d5f6422. Figures are those of
the phase summaries of ``+test=realign_cuts``.

==================================================================================  ====================================  ===============================
phase of ``+test=realign_cuts``                                                     RTL of e75b99d                        RTL of d5f6422
==================================================================================  ====================================  ===============================
field 1 of layer 1 has no sof, 5 stray beats on layer 2 before field 2, W 20, H 8   4 joined of 5, 484 failures (a)       5 joined, 1 lost, 2 ``o_err``
field 1 of layer 3 has no sof, 1 stray beats on layer 0 before field 2, W 16, H 5   4 joined of 5, 246 failures (a)       5 joined, 1 lost, 2 ``o_err``
field 1 of layer 0 has no sof, 3 stray beats on layer 1 before field 2, W 34, H 6   4 joined of 5, 560 failures (a)       5 joined, 1 lost, 2 ``o_err``
field 1 of layer 2 has no sof, 2 stray beats on layer 3 before field 2, W 24, H 7   4 joined of 5, 510 failures (a)       5 joined, 1 lost, 2 ``o_err``
reset after the field start of layer 0, 5 stray beats on layer 1, W 32, H 5         4 joined of 5, 428 failures (a)       5 joined, 1 lost, 1 ``o_err``
reset after the field start of layer 0, 2 stray beats on layer 3, W 16, H 8         4 joined of 5, 361 failures (a)       5 joined, 1 lost, 1 ``o_err``
reset after the field start of layer 0, 4 stray beats on layer 2, W 34, H 6         4 joined of 5, 553 failures (a)       5 joined, 1 lost, 1 ``o_err``
==================================================================================  ====================================  ===============================

(a) One layer is joined a field apart from the others in every later field,
with a third (second after the reset) ``o_err`` pulse where it drops the next
field's ``lN_sof``.

The reset phases' other layers present their field 1 ``lN_sof`` 4, 4 and 4;
1, 12 and 6; 12, 1 and 7 cycles after ready rises. Source field 1 is missing
from the output and every later field comes whole from its source field on
all four layers. In the work tree of e75b99d only these seven phases fail;
with d5f6422 all 30 phases of ``+test=realign_cuts`` and all 15 bench items
pass. The stray beats after a reset, ahead of the first field start, pulse no
``o_err``, as for every beat discarded in that span.

Not run here: these phases against the gate-level netlist, other than through
sign-off's ``gatesim`` check of a clean run.

Timing of the fifth mend
~~~~~~~~~~~~~~~~~~~~~~~~

The mend adds one choice per compare of ``further_q`` on registered values.
Clean run r24 (commit 91988bd, the RTL of d5f6422) synthesized the top to
25,809 cells and placed it at +0.089 ns. Its global route ended at -0.186 ns
(``l2_data[25]`` to ``u_decoder.g_layer[2].take_q[3]``), the detailed route
left no violations, and the antenna stage left 2 nets over the ratio after
three rounds of 986 to 1228 s. The repair stage began on the extracted wires
at -1.353 ns setup and -0.296 ns hold:

=========  ==============  ============  ===========  ===================================================
round      setup (ns)      hold (ns)     cells added  worst setup path
=========  ==============  ============  ===========  ===================================================
input      -1.353          -0.296                     
1          -0.134          +0.028        590          ``g_layer[1].u_skid.head_valid`` to ``u_join.too_low[1]``
2          -0.083          +0.037        64           ``u_decoder.cfg_addr[1]`` to the configuration input of ``u_tile_0``
=========  ==============  ============  ===========  ===================================================

Run r23 of 88e97af, with the same RTL, had reached -0.123 ns after one round
and -0.282 ns after three, its round 5 path into ``u_join.too_low[1]``
running through five far-load buffers in series. In r24 no round lengthened
that path again, and the join's paths met timing after the second round.

Sixth mend
----------

Lines past the lost field that end with ``lN_eol`` moved the next field
    The count of the fifth mend takes every line that a passed layer ends
    before its next ``lN_sof``, and lines past the lost field end with
    ``lN_eol`` like the lost field's own: a short stray line of 1 to 5 beats
    whose last carries ``lN_eol``, or whole lines too many. A layer that had
    not dropped the lost field's ``lN_sof`` and met the next field's exactly H
    lines after the lost field's start saw that passed layer with more lines
    ended, dropped the beat as the lost field's, and from then on every field
    joined that layer's source field n + 1 with the others' field n. Two
    whole lines too many also made the other layers lose the next field, since
    the passed layer had begun two lines more than they had when they held
    it. The same came after a reset that followed a field start taken by
    layer 0 alone, where one of the other layers sent the short stray line.

The mend, commit fa16761 in ``layer_join`` with a new output of
``packet_decoder``, gives the lost field an end: its start plus H, with H of
the pending set at the loss. The lost field's packet comes ahead of its
``lN_sof``, so that H is the lost field's own. It is known where a packet has
given W and H, or a field has started, since reset. Where it is known, a layer
that is not passed drops a beat up to H − 1 lines after the lost field's start
and holds one from H lines on, by a registered compare of its next position
with the end, and a passed layer counts no line past the end, so that its
lines past the lost field neither move the next field's ``lN_sof`` nor make
the others lose the next field. Where a reset has cleared the lost field's
packet before any field start, H is not known and the lines ended still
decide, but the beat is the lost field's only once every passed layer that is
not exempt has ended more lines than the layer has begun. In the reset case of
the bench two passed layers send nothing past the lost field, so their next
``lN_sof`` decides. The end is formed from the registered positions of the
losing layers and the decoder's registered H, in parallel with the lost
field's start, so the compare stays off the join's late path. The
specification lists what this leaves: after such a reset, lines past the lost
field on every passed layer, or two or more on one, are still not realigned
(found from the rule, no bench phase).

Runs of the sixth mend
~~~~~~~~~~~~~~~~~~~~~~

The phases were run with the bench's Verilator build, made as ``make
bench-reach`` makes it at R 3 (``+test=realign_cuts +verilator+seed+1``),
once in a work tree of e552fdb with the new bench, whose model of the join
follows the new rule, and once with the mend. The run on e552fdb was made with
the run's cycle limit raised from 400,000 to 800,000 in the scratch copy of
the bench, because each failing phase waits for a field that never comes.
Figures are those of the phase summaries.

=============================================================================================  ===========================================  =============================
phase of ``+test=realign_cuts``                                                                RTL of e552fdb                               RTL of fa16761
=============================================================================================  ===========================================  =============================
field 1 of layer 0 no sof, 3 stray beats ending with eol on layer 3, W 16, H 8                 4 joined, 4 sent, 3 ``o_err``, 372 failures  5 joined, 1 lost, 2 ``o_err``
field 1 of layer 2 no sof, 1 stray beats ending with eol on layer 1, W 34, H 5                 4 joined, 4 sent, 3 ``o_err``, 516 failures  5 joined, 1 lost, 2 ``o_err``
field 1 of layer 1 no sof, 5 stray beats ending with eol on layer 0, W 24, H 6                 4 joined, 4 sent, 3 ``o_err``, 434 failures  5 joined, 1 lost, 2 ``o_err``
field 1 of layer 3 no sof, 2 stray beats ending with eol on layer 2, W 20, H 7                 4 joined, 4 sent, 3 ``o_err``, 426 failures  5 joined, 1 lost, 2 ``o_err``
field 1 of layer 2 no sof, layer 3 sends 2 lines more, W 34, H 8                               4 joined, 3 sent, 5 ``o_err``, 550 failures  5 joined, 1 lost, 2 ``o_err``
field 1 of layer 0 no sof, layer 1 sends 1 lines more, W 16, H 5                               4 joined, 4 sent, 3 ``o_err``, 231 failures  5 joined, 1 lost, 2 ``o_err``
field 1 of layer 1 no sof, layer 2 sends 2 lines more, W 24, H 7                               4 joined, 3 sent, 5 ``o_err``, 342 failures  5 joined, 1 lost, 2 ``o_err``
field 1 of layer 3 no sof, layer 0 sends 1 lines more, W 20, H 6                               4 joined, 4 sent, 3 ``o_err``, 366 failures  5 joined, 1 lost, 2 ``o_err``
reset after layer 0 started, 3 stray beats ending with eol on layer 1, W 16, H 5, late 2/2/2   4 joined, 4 sent, 2 ``o_err``, 224 failures  5 joined, 1 lost, 1 ``o_err``
reset after layer 0 started, 1 stray beats ending with eol on layer 3, W 34, H 8, late 1/12/6  4 joined, 4 sent, 2 ``o_err``, 738 failures  5 joined, 1 lost, 1 ``o_err``
reset after layer 0 started, 5 stray beats ending with eol on layer 2, W 24, H 6, late 12/1/7  4 joined, 4 sent, 2 ``o_err``, 389 failures  5 joined, 1 lost, 1 ``o_err``
=============================================================================================  ===========================================  =============================

Each phase on e552fdb ends with one layer joined a field apart from the
others, and its last source field never leaves. The phases with two whole
lines too many lose a further field there (three fields sent of five, five
``o_err`` pulses). With the mend, source field 1 is missing from the output
and every later field comes whole from its source field on all four layers,
with ``o_err`` for the discarded beats and the loss (the loss alone after the
reset, whose discarded beats ahead of the first field start pulse none). On
e552fdb the 30 earlier phases pass and these 11 fail (4,588 failures).

A sign-off run of the bench, coverage and mutants on the mend (``signoff run
signoff/boxfish_dof.toml --only lock,design,bench,coverage,mutants -j 4``)
passed all 15 bench items, coverage and mutants, but left two new survivors
in the control draw: ``lost_known_q`` inverted in the cap of layer 1
(survivor 91) and the saturation of the position at 4,095 lines stuck off
(survivor 92). Layer 1 sent no two lines too many in any phase, so its cap
was never needed. A twelfth phase, "field 1 of layer 3 has no sof, layer 1
sends 2 lines more, W 24, H 6", passes with the mend and fails with survivor
91 put in by hand in a scratch copy (4 of 5 fields sent, 437 failures). It
was not run on e552fdb. Survivor 92 needs a layer to discard 4,096 lines in
seek, which no bench run reaches within its time, and it stays a survivor. All
42 phases of ``+test=realign_cuts`` pass with the mend (100,863 cycles, 0
failures).

Not run here: these phases against the gate-level netlist, other than through
sign-off's ``gatesim`` check of a clean run.

Layout of the sixth mend
~~~~~~~~~~~~~~~~~~~~~~~~

Run r26 (``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
fa16761, with a build folder that held a copy of run r25's tile stages, which
were all reused by content key) synthesized the top to 26,386 cells (r25:
25,809), placed it at -0.057 ns by the placement stage's report, and ended
its global route at -0.190 ns on the path from ``u_decoder.cfg_addr[1]`` to
the configuration input of ``u_tile_0``, the path of r24's last miss. The
repair stage began on the extracted wires at -0.760 ns setup and -0.091 ns
hold (r25: -1.265 and -0.318 ns), the worst path from
``u_sequencer.field_open`` to ``u_decoder.g_layer[3].take_q[3]``, and none
of the paths in the stage's setup report at that point ran into the new
compare ``within_q``. Its first round ended at +0.007 ns setup and +0.024 ns
hold with 25 slew, 28 capacitance and 16 fanout pins over their limits by the
flow's own measure, and its second at -0.034 ns setup and +0.034 ns hold with
9 such pins. The stage ranks its rounds by their worse slack first and kept the
first. The final stage wrote the GDS, and the top's sign-off then met setup
(slack, 36 of 36 items) and found electrical open on 24 pins over the slew
limit at the slow corner (worst ``_21678_/A_N`` at 4.334 ns against 2.507 ns)
and 22 outputs over the capacitance limit (worst
``g_layer[3].u_bank.g_slot[0].capture_q[20]/Q`` at 658.7 fF against 300 fF).
The strict antenna check, run by hand on a copy of r26's top GDS, passed with
no ratio at or over 200 (run record *Antennas at the hard blocks*). The top's
sign-off ended SIGNOFF OPEN with 29 checks passed and electrical open, at
+0.007 ns setup and +0.024 ns hold, and the tile's SIGNOFF PASS with 28. The
project's own checks of r26 were still running when this was recorded.
