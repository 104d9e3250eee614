=============
Design review
=============

The plan was reviewed against the requirements before design work started, and
again after the architecture changed. Each finding below comes with the case
that fails without the fix. Findings R1 to R14 are those of the first review
of the architecture. S1 to S5 come from the second review of the changed plan.
C1 came from the floorplan check of the first full netlist, and its fix
changed the clock structure. B1 came from a bench run in which the frame-end
sweep lasted longer than a frame. Serious findings block the design until they
are fixed and covered. Bench runs are named by their plusargs.

+-----+----------------------+----------+----------------------------------------+------------------------+
| ID  | Failing case         | Severity | Fix or reason for none                 | Covered by             |
+=====+======================+==========+========================================+========================+
| R1  | One merge in four    | serious  | A merge is a crossing whose neighbours | ``+test=workload``,    |
|     | crossings asks for   |          | carry two or more distinct stored      | ``+test=exhaustion``   |
|     | 1,024 unions a       |          | labels, and it stalls whether or not a |                        |
|     | frame, but every     |          | union results. Real unions stay within |                        |
|     | union uses up a root |          | the pool, and the dense scene          |                        |
|     | and 512 labels allow |          | generator checks unions and live       |                        |
|     | about 511. The       |          | labels against 512. A reading of the   |                        |
|     | throughput frame     |          | requirement as 1,024 real unions a     |                        |
|     | would run into label |          | frame would conflict with the          |                        |
|     | exhaustion near      |          | 512-entry memories                     |                        |
|     | crossing 2,048 and   |          |                                        |                        |
|     | time the error path  |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R2  | Merged labels were   | serious  | The frame-end sweep frees every label  | ``+test=slug``, and    |
|     | freed only when the  |          | that lost a union in the frame before  | the model over 600     |
|     | whole bubble closed. |          | the one it sweeps. Such a label is no  | frames of the same     |
|     | A slug lasting 1,000 |          | longer written in the label map,       | slug                   |
|     | frames gains a label |          | because only roots are written         |                        |
|     | at its rim every     |          |                                        |                        |
|     | frame and fills the  |          |                                        |                        |
|     | pool after about 511 |          |                                        |                        |
|     | frames               |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R3  | A serial frame-end   | serious  | The sweep runs in cycles that the      | ``+test=workload``     |
|     | sweep of about 508   |          | labeler leaves idle, with the labeler  | with the overflow flag |
|     | cycles lets the next |          | first on every port. Cycles in which a | checked                |
|     | frame's first steps  |          | late sweep holds the pipeline count in |                        |
|     | overflow the ADC     |          | ``frame_cycles`` and set flag [4]      |                        |
|     | FIFO at 10 kHz       |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R4  | A 64-sample ADC FIFO | serious  | The ADC FIFO holds 128 samples. Rows   | ``+test=worst_row``    |
|     | holds one row. A     |          | are budgeted on their own, and the     |                        |
|     | void row under       |          | default setting leaves an idle gap     |                        |
|     | alternating void     |          | after step 63                          |                        |
|     | above and in the     |          |                                        |                        |
|     | previous frame takes |          |                                        |                        |
|     | 284 cycles, longer   |          |                                        |                        |
|     | than a 176-cycle     |          |                                        |                        |
|     | step                 |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R5  | A run flush is a     | serious  | Finished runs wait in a queue of four  | ``+test=thin``,        |
|     | read and a write on  |          | and are flushed when the feature port  | ``+test=merge_free``   |
|     | a single-port        |          | is free. The labeling specification    |                        |
|     | feature macro. Thin  |          | states the run spacing at which LANES  |                        |
|     | bubbles in every     |          | crossings a cycle hold                 |                        |
|     | other column end a   |          |                                        |                        |
|     | run every cycle and  |          |                                        |                        |
|     | halve the merge-free |          |                                        |                        |
|     | rate                 |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R6  | The first frame      | minor    | The plan recomputes the budget from    | ``+test=workload``     |
|     | budget left out      |          | the costs of the labeling              | (hardware count        |
|     | allocation stalls    |          | specification. LANES = 1 was chosen    | against the model)     |
|     | and costed parent    |          | after trial synthesis only because its |                        |
|     | walks too low, so    |          | slowest frame (8,218 cycles) keeps 30% |                        |
|     | LANES = 1 came to    |          | margin                                 |                        |
|     | about 11,800 cycles  |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R7  | With every SRAM      | minor    | An extra parent read is costed at two  | model and bench scenes |
|     | output captured at   |          | cycles                                 | with parent walks. On  |
|     | the pins an extra    |          |                                        | the S6 layout every    |
|     | parent read costs    |          |                                        | SRAM read meets the    |
|     | two cycles, not one  |          |                                        | slow corner with at    |
|     |                      |          |                                        | least 0.685 ns, and    |
|     |                      |          |                                        | the parent read with   |
|     |                      |          |                                        | 0.940 ns (*Worst paths |
|     |                      |          |                                        | of the signed-off      |
|     |                      |          |                                        | layout*)               |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R8  | Reading two samples  | minor    | Every FIFO entry is LANES samples wide | ``+test=overflow``     |
|     | a cycle moves the    |          | and both pointers move one entry at a  | (full), every scene    |
|     | ADC FIFO Gray        |          | time                                   | run (empty between     |
|     | pointer by two, and  |          |                                        | rows)                  |
|     | the link side can    |          |                                        |                        |
|     | see a pointer one    |          |                                        |                        |
|     | past the real one    |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R9  | A soft reset of one  | serious  | A soft reset clears both sides of both | ``+test=resets``,      |
|     | domain alone leaves  |          | FIFOs through a request and            | ``+test=reset_sweep``, |
|     | the other side of a  |          | acknowledge. Each row starts at the    | ``+test=row_errors``   |
|     | FIFO with a false    |          | first sample after a convert strobe,   |                        |
|     | fill. A lost or      |          | is padded or cut to 64 and flagged     |                        |
|     | extra ADC sample     |          |                                        |                        |
|     | shifts every later   |          |                                        |                        |
|     | crossing without a   |          |                                        |                        |
|     | flag                 |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R10 | BIST started during  | serious  | BIST starts only with the pipeline     | ``+test=bist``, and    |
|     | traffic switches the |          | idle. Port B is clocked from the core  | the BIST check on the  |
|     | output FIFO clock    |          | clock during BIST through a wrapped    | first routed netlist   |
|     | next to port B       |          | clock mux. Both domains are reset      |                        |
|     | reads, and           |          | afterwards, the init walk runs and     |                        |
|     | afterwards the       |          | references must be reloaded            |                        |
|     | memories hold        |          |                                        |                        |
|     | patterns that the    |          |                                        |                        |
|     | pipeline trusts      |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R11 | A reset synchronizer | serious  | The SPI bit counter and shift register | ``+test=resets`` (SPI  |
|     | on the SPI clock     |          | are cleared while ``spi_cs_n`` is      | access right after     |
|     | holds the slave in   |          | high. ``spi_cs_n`` stays high for 1 us | each reset)            |
|     | reset into the first |          | after ``rst_n`` rises                  |                        |
|     | transfer, which is   |          |                                        |                        |
|     | decoded two bits     |          |                                        |                        |
|     | short                |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R12 | The north macro row  | serious  | Two 784 um macros a row and two label- | floorplan check of the |
|     | of the first         |          | map macros on end in the upper band.   | current placement:     |
|     | floorplan (2,155.5   |          | If the macros do not fit the 53% core, | every macro fits the   |
|     | um of macros) does   |          | the smallest core that fits is used    | 2,186 um core with 50  |
|     | not fit a 53% core   |          | and the miss is reported               | um channels            |
|     | with 40 um channels  |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R13 | A 0.6 ns skew        | minor    | Each macro is clocked from the leaf    | clock tree check of    |
|     | between an SRAM and  |          | branch of its capture flops, with 0.2  | the S6 layout, with a  |
|     | its capture flop     |          | ns skew between them                   | worst SRAM to capture  |
|     | uses most of the     |          |                                        | skew of 0.103 ns       |
|     | margin left after    |          |                                        | (``u_ref1``). Every    |
|     | the slow-corner read |          |                                        | SRAM read of that      |
|     |                      |          |                                        | layout meets the slow  |
|     |                      |          |                                        | corner with at least   |
|     |                      |          |                                        | 0.685 ns (*Worst paths |
|     |                      |          |                                        | of the signed-off      |
|     |                      |          |                                        | layout*)               |
+-----+----------------------+----------+----------------------------------------+------------------------+
| R14 | ``tx_convert`` is a  | minor    | Every sequencer output holds each      | assertion active in    |
|     | pulse that changes   |          | value for at least three cycles and    | every bench run        |
|     | twice a step, so a   |          | the strobe is four cycles wide         |                        |
|     | three-cycle path is  |          |                                        |                        |
|     | false for it         |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| S1  | The frame-end sweep  | serious  | A label that loses a union is stamped  | ``+test=workload``,    |
|     | of frame *t* could   |          | with the frame number, and only the    | ``+test=slug``         |
|     | free a merged label  |          | sweep of the frame after its union     |                        |
|     | that frame *t* + 1   |          | frees it. Only roots are written in    |                        |
|     | has already          |          | the label map, so no later frame can   |                        |
|     | allocated and merged |          | reach a label that lost a union        |                        |
|     | while the sweep was  |          | earlier. Freed labels are handed out   |                        |
|     | still running        |          | again only from the start of frame *t* |                        |
|     |                      |          | + 2, when the sweep of frame *t* has   |                        |
|     |                      |          | certainly ended, so the allocation     |                        |
|     |                      |          | order never depends on the sweep's     |                        |
|     |                      |          | speed                                  |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| S2  | One ``scan_en`` pad  | serious  | ``scan_en`` is registered on           | scan shift check on    |
|     | cannot switch four   |          | ``scan_clk0`` and then once for each   | the first routed       |
|     | groups whose edges   |          | group on that group's own phase        | layout: all four       |
|     | lie 10 ns apart,     |          |                                        | chains shift at their  |
|     | because the tester   |          |                                        | map lengths            |
|     | input window is 5 to |          |                                        |                        |
|     | 15 ns after its      |          |                                        |                        |
|     | phase                |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| S3  | After a soft reset   | serious  | A one-word NULL packet, sent 34 times  | ``+test=resets``,      |
|     | in the middle of a   |          | after every reset, at least as many    | ``+test=reset_sweep``  |
|     | packet the host      |          | words as the longest packet            |                        |
|     | cannot find packet   |          |                                        |                        |
|     | boundaries again,    |          |                                        |                        |
|     | because the port has |          |                                        |                        |
|     | no frame line        |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| S4  | Feature sums of a    | minor    | The labeling specification sets field  | field widths checked   |
|     | long bubble could    |          | widths so that no sum can overflow     | in the model, no bench |
|     | overflow without     |          | within 2^20 frames, and a sum          | run (2^20 frames is    |
|     | notice               |          | saturates with a record flag beyond    | out of reach in        |
|     |                      |          | that                                   | simulation)            |
+-----+----------------------+----------+----------------------------------------+------------------------+
| S5  | A short last row     | serious  | The sequencer sends a row-end event    | ``+test=row_errors``   |
|     | never ends if the    |          | one ``STEP_PERIOD`` after the strobe   |                        |
|     | sequencer stops,     |          | of step 63, also when it stops, and    |                        |
|     | because no strobe    |          | the ADC receiver pads the row on it    |                        |
|     | follows step 63      |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| C1  | With one link clock  | serious  | A link clock mux for each scan group   | floorplan check of the |
|     | mux on scan phase 0, |          | (``u_link_mux0..3``). The output side  | current placement:     |
|     | every link-clock     |          | stays on group 3 and the layout moves  | four chains of 25.0%   |
|     | flop shifts in group |          | ADC FIFO flops to the mux of their     | each                   |
|     | 0. The ADC FIFO      |          | region                                 |                        |
|     | makes that 2,904 of  |          |                                        |                        |
|     | 8,176 scan flops,    |          |                                        |                        |
|     | 35.5% against the    |          |                                        |                        |
|     | 30% limit            |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
| B1  | A sweep that         | serious  | The labeler takes the first entry of   | ``+test=exhaustion``   |
|     | outlasts a frame     |          | frame t + 2 only when its input buffer | (400 single crossings  |
|     | never ends. The held |          | is empty and the sweep of frame t has  | at a 128-cycle step    |
|     | frame's first void   |          | ended, so no void word of a held frame | hold the last of four  |
|     | words open a row     |          | leaves before the sweep's last record  | frames)                |
|     | packet in the output |          |                                        |                        |
|     | unit, which then     |          |                                        |                        |
|     | takes no record, so  |          |                                        |                        |
|     | the sweep cannot     |          |                                        |                        |
|     | send its next BUBBLE |          |                                        |                        |
|     | packet               |          |                                        |                        |
+-----+----------------------+----------+----------------------------------------+------------------------+
