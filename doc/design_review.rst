Design review
=============

The plan of boxfish-dof was reviewed against the customer's requirements
before design work started, in three passes that each looked for one kind of
fault: ordinary operation, then limits, errors and mode changes, then the
budgets. Only faults shown by a worked case were kept. A second reading of the
plan and the requirements added the cases R1 to R3. At RTL freeze the plan
was changed to take the top's clock-gate enables from registers beside their
gates, and one more pass over that change added case 12. A pass over the
top's clock distribution after release 1.1 added cases 13 to 15. The table gives each
failing case, its severity, the fix and the test or run that covers it. Bench
runs are named by their plusargs (``+test=realign``) and their phases by the
name that the bench prints, golden cases by their folder under ``tests/cases``,
and flow runs by their name and run record.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One layer drops a beat on line 100. A join that pairs beats by arrival
       keeps that layer one pixel ahead for good, with Cb and Cr swapped.
     - high
     - The join realigns at every line end and field start. Beats past the
       width are dropped, a short line is padded with key-0 pixels, and
       ``o_err`` pulses. Width and lines are settings of the whole block.
     - bench ``+test=realign``, case ``realign``
   * - 2
     - Cb of 300 at full key premultiplies to −212. Saturating every result
       to 0 to 1023 clips it to 0, so the output Cb is 512. Luma below black
       is clipped the same way.
     - high
     - Signed internal ranges (Y′ −64 to 959, C′ −512 to 511, key 0 to 1023),
       each saturating to its own range. Only output codes saturate to 0 to
       1023.
     - bench ``+test=arith``, case ``subblack_chroma``
   * - 3
     - A line that ends at pixel 999 leaves addresses 500 to 959 of its slot
       holding line y − 4, which later lines read at full weight. A line past
       2,048 pixels wraps to address 0.
     - medium
     - Short lines are padded with key-0 pixels that are written to the line
       buffer, beats past the width are dropped, and the width is at most
       2,048.
     - bench ``+test=realign``, case ``realign``
   * - 4
     - The seven configuration words move one at a time, so the first columns
       of a field see a new slope with an old offset. A packet cut off by a
       field start mixes with the one before. A width change reaches the
       input side two lines late.
     - medium
     - A staging buffer per packet, copied to the pending set only when
       whole. The pending set is written into the tile's shadow set in the
       first input lines, and moves to the active set in one cycle at the
       tile's first column. Width and lines change at the input field start.
     - bench ``+test=config``, case ``config_switch``
   * - 5
     - An offset of 8,000,000 with a slope of 208 per pixel wraps z at
       x = 1,869 from far to near. z − focus in 24 bits wraps a plane that is
       fully out of focus to radius 0.
     - medium
     - Full-width products and sum, z saturated to 24 bits, z − focus in 25
       bits, and the product with the aperture saturated before the clamp to
       R.
     - bench ``+test=arith``, case ``depth_saturation``
   * - 6
     - At an opaque key edge with r = 1.0, Y and key use taps −1 to +1 while
       C uses even taps only, so shaped C is 149 codes off the value its key
       implies and the over stage leaves a fringe.
     - high
     - Chroma is brought to 4:4:4 at window entry and each tap is
       premultiplied by its own key. C uses the same taps, weights and
       reciprocal as Y and key.
     - bench ``+test=arith``, case ``key_edge``
   * - 7
     - Spare width put into the bank strips spreads the banks to a 1,468 um
       pitch against a 960 um tile pitch. Either the channels between tiles
       grow to 568 um, or stacks of 154 bits run sideways in a 120 um spine
       where 400 to 550 signals meet about 384 tracks.
     - high
     - Bank N lies directly under tile N at the tile pitch, with a 176 um
       strip on its west side under the tile's input half. The spare width
       goes to the east end for the compositor and the output.
     - top global route without overflow, run boxfish_dof-p9 in the run
       record *Top floorplan and placement*, with its layout picture
   * - 8
     - The pipeline table lists premultiply after the window, which reads as
       70 multipliers per clock, about 30,000 cells.
     - medium
     - Each tap is premultiplied once, at window entry, by 15 multipliers.
     - tile cell counts at every reach, runs dof_tile-s3 to dof_tile-s6 in
       the run record *Tile size against the gather reach*
   * - 9
     - An 8-line field followed one line period later by the next field
       start: the first flush line and the new line 0 need the same
       single-port macros and the same tile port in the same cycles, and the
       new line overwrites a slot that is still needed.
     - medium
     - The minimum vertical blanking is two line periods. Pixel beats are
       held off from the last line end until the second flush line has been
       fed, while configuration beats are still taken.
     - bench ``+test=blanking``
   * - 10
     - The ``cells`` limits are twice the estimates, so the size check passes
       a design up to three times the planned size.
     - medium
     - None. Synthesis settings alone move the count by about half, so the
       size check is a ceiling. The planned size is set by the gather reach
       from the first synthesis and held by the tile outline at 58%.
     - runs dof_tile-s3 to dof_tile-s6 in the run record *Tile size against
       the gather reach*, and *boxfish-dof*, section Targets and results
   * - 11
     - A tile sized from a netlist without scan flops overshoots 58% by about
       8 points after the scan swap, and slices fixed at plain flop widths
       overlap once the flops are swapped.
     - medium
     - 58% is counted at placement with the scan flops in, and the tile is
       sized from the scan-inserted area. The slice script runs after the
       scan swap.
     - floorplan check in CI (``make dof_tile-check``, utilization at global
       placement), slice placement after the scan swap, run dof_tile-p7
   * - 12
     - The packet decoder's clock-gate enables come from registers, so a
       configuration word is written a cycle after it leaves its skid
       buffer, while the join still sees the field start in its own cycle.
       A layer 0 packet whose last word leaves in the cycle before the four
       ``lN_sof`` beats are joined then reaches the pending set after the
       field start. The field runs at the old width, a tile mixes old and
       new coefficients, or the whole packet is discarded as cut off.
     - medium
     - The enables are registered one cycle ahead from the skid buffer's
       next head, so each word is still written in the cycle in which it
       leaves the buffer. A packet whose last word leaves in the cycle
       before the field start applies to that field.
     - bench ``+test=config``, the phases that close a packet on each layer
       directly before the field start
   * - R1
     - ``l0_sof`` enters its skid buffer, the other layers have not yet sent
       theirs, and a reset clears the buffer. Layer 0 then discards field n
       while the others wait at its start, and the join pairs layer 0's field
       n + 1 with field n of the others. Every later field is one field
       apart with the wrong interlace parity, and nothing flags it. A lost
       ``sof`` does the same.
     - high
     - Each layer counts the lines that it begins in seek since the last
       field end or reset. A layer that holds its ``lN_sof`` while another
       has begun two or more lines more loses that field, and the layers that
       hold drop their ``lN_sof`` and are passed. The lost field ends H lines
       after its start, with H that of the pending set at the loss, which is
       known once a packet has given W and H or a field has started since
       reset. While H is known, a passed layer counts no line past that end,
       and another layer drops an ``lN_sof`` that it holds or meets up to
       H − 1 lines after the lost field's start as the lost field's and holds
       one from H lines on for the next field. Where H is not known, it drops
       the beat once every passed layer has ended more lines than it has
       begun, and holds it once one of them holds its own next ``lN_sof``
       with no more lines ended. One field is lost, with ``o_err``, and all
       four start together at the next one, whatever the speeds and pauses of
       the sources, the height of the next field and the pixel beats without
       flags that a passed layer sends ahead of it, because only the lines
       begun and ended count and not when (the join's rule 7). Field 1 is
       lost and every field from field 2 on is in step also where layer a
       sends field 1 without ``lN_sof`` and layer b sends a short stray line
       or one or two whole lines too many before field 2, and where a reset
       comes in the cycle after layer 0 alone has taken its field 1
       ``lN_sof`` and one of layers 1 to 3 sends a short stray line before
       field 2.
     - bench ``+test=reset``, phases "reset loses one field start" and
       "reset with skewed field starts", bench ``+test=realign``, phase
       "lost field start", bench ``+test=realign_lost``, phases "lost field
       start, sources always offering", "reset after the field start of layer
       0", "lost field start while a layer is idle", the three phases "sof
       inside a source field" and "skewed field starts after a reset" (each at
       two widths where the name gives one), and bench
       ``+test=realign_fields``, phases "reset after the field start of layers
       0 and 3", "lost field start on layer a, three stray beats on layer b",
       "lost field start on layer a, the others withhold valid" (50%, 20% and
       5% of cycles) and "reset in field 2, then layer n withholds valid", and
       bench ``+test=realign_cuts``, phases "field 1 of layer n ends after p
       pixels of line 0" (p W/2, 1, W − 1 and 5), "fields 1 and 2 of layer n
       end on pixels p and q of lines 2 and 3", "field 1 of layer n has k
       lines more than H h" (H 5 k 3 and 4, H 6 k 5, H 8 k 5 and 6), "field
       1 of layer n ends after two lines, reset in line 2", "field 1 of layer
       n has no sof, H 5 then T" (T 6, 7, 8 and 9), "reset after the field
       start of layer 0, H 5 then T" (T 6 and 9), "field 1 of layer a has no
       sof, layer b has no eol on lines 1 and 3" and "field 1 of layer a has
       no sof, layer b ends it after two lines" (each at two heights), "field
       1 of layer a has no sof, n stray beats on layer b before field 2" (four
       cases, n 1 to 5), "field 1 of layer a has no sof, n stray beats ending
       with eol on layer b before field 2" (four cases, n 1, 2, 3 and 5),
       "field 1 of layer a has no sof, layer b sends k lines more" (five
       cases, k 1 and 2), "reset after the field start of layer 0, n stray
       beats on layer b before field 2" (three cases, n 2 to 5) and "reset
       after the field start of layer 0, n stray beats ending with eol on
       layer b before field 2" (three cases, n 1, 3 and 5)
   * - R2
     - One lost ``lN_eol`` makes that layer one line late for the rest of the
       field. At the field end the others wait for it until its next
       ``lN_sof``, about 23 line periods, which then becomes the measured line
       period, so the flush lines hold the inputs for 46 lines and the next
       field is lost.
     - high
     - After 16 beats dropped past the width, the layer's line end is taken as
       lost and its next line is padded. The layer drops beats up to the first
       ``lN_eol`` that is at least the W-th beat dropped, which ends that next
       line, and joins the line after in step (rule 3). The flush period is
       the shortest line interval of the field, which a stall never shortens.
     - bench ``+test=realign``, phases "lost line end" and "lines 15 and 16
       beats too long", and bench ``+test=realign_lost``, phases "lines 17
       and 39 beats too long, W 40" and "lost line end at W 16"
   * - R3
     - The tile computes the weight sum but its ports do not mark the lines
       below the picture. With key-0 pixels sent for them, the last line of an
       opaque layer at r = 4 leaves with key 614 instead of 1023.
     - medium
     - A registered 5-bit tile input ``col_rows``, aligned with ``col_taps``,
       marks which of the five lines lie inside the field. It masks the taps
       and the weight sum alike.
     - case ``edges``, bench ``+test=arith``
   * - 13
     - A root gate on a tile with a registered enable: column 0 of output line
       0 arrives with ``col_sof`` in cycle t, but a registered enable can rise
       only after t, so the edge that ends t is suppressed. The column is
       lost, the shadow-to-active copy never fires, ``col_sol`` is missed and
       the position stepper counts on from the last pad column, so every depth
       and radius of the line is wrong. A one-cycle delay inside the tile
       instead breaks the fixed latency of 24 + R.
     - high
     - No root gate in the tile. Its gates stay where they are, each enabled
       from its port or from a register of the stage before it.
     - bench ``+test=workload`` and ``+test=config`` as they stand; the tile's
       RTL and gates are those of release 1.1, and both runs pass in the
       sign-off of runs dof_tile-r14 and dof_tile-r18
   * - 14
     - A gate shared by several stages clocks registers that must hold. With
       the position stepper under a merged entry gate, a one-cycle gap in
       ``col_valid`` still pulses the merged clock, the stepper advances once
       more, and every later pixel of the line takes its neighbour's depth
       and radius. The window, the chroma history and the shadow words fail
       the same way.
     - medium
     - A shared gate covers only stages whose contents are unused while their
       valid is low (gather, reciprocal, normalize, flags, output). The
       window, the position steppers, the chroma history and the coefficient
       sets keep their own enables.
     - bench ``+test=random`` and ``+test=realign`` on any changed gating; no
       gate has been shared since release 1.1, and both pass in the sign-off
       of runs r14 and r18 at both levels
   * - 15
     - Power targets that assume the tile's tree toggles through blanking
       above its leaf gates. Nearly all of a tile's flops lie behind its 42
       gates, the tile is idle about half the workload, and a merged enable
       is the union of its parts, so a root gate saves about 0.25 mW a tile.
       A tile clock target of 8.5 mW (from 12.5 mW) and a top total of
       164 mW could not be met by gating.
     - medium
     - The tile's clock is left out of the change unless its measured
       breakdown shows a cause. Power targets are set on the top's own clock
       network against a measured baseline, and the top's total may not rise.
     - baseline by group at both levels, record *Clock distribution*, section
       *Baseline* (runs boxfish_dof-r12 and dof_tile-r12, whose databases run
       r14 repeats). The tile's always-on tree measured 108 cells and
       2.08 mW, more than the case assumed, and its buffers below the gates
       10.29 mW

Checked and found within budget
-------------------------------

The line-buffer read and write schedule at line boundaries and in the flush
lines, the skid buffer throughput, the SRAM read path at the slow corner
(about 1.6 ns of slack with a scan flop's setup), the latency of 28 clocks at
R = 4 and 30 at R = 6, the pin counts of 174 and 28, long wires at the top at
about 0.3 ns per mm, and the split of the IR-drop limit.
