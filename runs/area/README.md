# Area: back into the device

With the slow-path queue the design packed into 86,136 of 83,640 logic cells (TRELLIS_COMB), 103.0% at b5957cb, so the pack's fit check failed and no place and route could start. We looked at where the cells go, then cut them in four parts of the design side by side: the queue manager, the engine's own loop logic, the window with the posted list and the search unit, and the units outside the engines. Every change was measured after packing, and each was kept only if that figure fell. Behaviour at the ports stays the same cycle for cycle except where a change below says otherwise.

## Where the cells were

After packing, a LUT4 takes one logic cell and a CCU2C two. A TRELLIS_DPR16X4 (16 x 4 distributed RAM) takes about 6.7, because its four RAM LUTs come with two places of the slice that holds its write port, and the packer loses a little more around them. One engine with its queue manager, synthesized flat and packed alone, gave:

| Item at b5957cb | Count | Logic cells |
|---|---|---|
| logic LUT4 | 14,786 | 14,786 |
| CCU2C | 1,070 | 2,140 |
| TRELLIS_DPR16X4 | 309 | 1,236 RAM LUTs and 1,184 more |
| TRELLIS_COMB after packing | | 19,346 |

The whole design held 1,452 TRELLIS_DPR16X4, so its shallow memories took about 9,700 cells, 11% of the device, while flip-flops were only half used. A memory read at several ports needs one copy per port, which is why the engine's eight-entry event queue took 110 of them.

A synthesis with `-noflatten` and a trace of every LUT forward to the registers it feeds gave no single large block. In the engine's own logic the largest sinks were the window's inputs (676 cells), the posted list's inputs (598), `staged_word` (460), the search unit's inputs (427) and `queue_rows` (418). In the queue manager they were `log_data` (254), the filter update hash (235) and the ring and map positions. So the cuts are many and small.

## Changes

| Commit | Unit | Change | Measure |
|---|---|---|---|
| 932f53f | engine | appended posts selected by position number | engine 19,346 to 19,139, proved equal |
| 6900544 | engine | bit 31 of each batch row from the queue's live compares of slot 31, which already exist | 19,139 to 18,881 |
| c0711c8 | engine | ids of batch positions 1 to 3 read one per stage through one queue port | 18,881 to 18,868 |
| 0a944bf | engine | the ending event's id through that port in C3 | 18,868 to 18,782 |
| e266a32 | engine | a found pick lies in the window when none of its four post bits is set | 18,782 to 18,720 |
| 240ab65 | engine | one select for the key and id of a queue fill | 18,720 to 18,603, proved equal |
| b67d35e | engine | posted count from a four-bit sum of its changes | 18,603 to 18,510, proved equal |
| bfdb31d | queue manager | spill log records (16 x 144) in four block RAMs | 19,346 to 19,165 |
| ba85544 | queue manager | one saturating adder per counting-filter counter | 19,165 to 18,846 |
| 4cb3e52 | queue manager | insert queue (2 x 128) in flip-flops | 18,846 to 18,707 |
| e13b273 | queue manager | ring record that ends a scan or return group kept in the judged header | 18,963 to 18,812 |
| 35c8d2b | queue manager | one last-word mask decoder in the spill map | 18,812 to 18,801, proved equal |
| a0f3115 | queue manager | answer index taken from the SRAM response | 18,801 to 18,723 |
| 4ed88f6, 47a06a7 | queue manager | constant compares in bit logic, filter hash in front of the update queue | 18,723 to 18,642 |
| 9e55a16 | window | compares with cancel in 66 LUT4 instead of 67, depth still five | 40 LUT4 per engine, reverted in 68b79ed |
| aa80a20 | window | the four compares of slot 31 with the batch, unread since 6900544, removed from the RTL | none, synthesis had removed them |
| 86a6864 | SRAM | data bits of the spill request and response FIFOs in block RAM, read a cycle ahead so the output register loads as before | design 86,136 to 85,684 |
| efa4b05 | receiver | each lane's window as a turn of its newest bits delayed by whole cycles | 85,684 to 85,425 |
| 6937827 | receiver | CRC of beat 0's first 64 bits carried from the beat-1 term | 85,425 to 85,316 |
| 7528f85 | arbiter | each engine offers one word to the completion merge, and the pick chooses among four | 85,316 to 84,988, proved equal |

Engine figures are one engine packed alone, and the queue-manager rows after e13b273 come from a synthesis that reads the files as `make synth` does. Each of the four parts was measured from b5957cb on its own, so the rows of different parts do not add up exactly. Mapping moves by 100 to 250 cells for edits that change no logic (one moved wire declaration changed an engine by 105), so single rows under about 100 cells are within that noise, and the pack of the whole design below is what confirms them.

Changes that alter timing inside a unit: the spill log delays a write by one cycle when its entry would be issued in the cycle after it entered the log, and the receiver loads its lane select two cycles before the end of the training decision, because the delayed windows were turned with the select of their own cycle. The receiver was run in lockstep against the old one on six seeds and phases, about 5,000 frames each, with no difference at any output, and loading the select at the old cycle fails both that check and the receiver testbench. The spill rate at the pins is unchanged (below).

Proofs are Yosys equivalence checks on the changed module, with the engine's submodules as black boxes. The receiver and its CRC pipeline did not finish within 20 and 10 minutes, so the CRC change rests on 20,000 random beats compared with the old form (both are linear in the beat bits) and the lockstep run. The other changes rest on the testbenches, and a private copy of the engine testbench that logged every port change of the engine gave byte-identical output to b5957cb over about 318,000 records in Icarus after the loop changes.

## Result

| Design | b5957cb | 9e55a16 | 68b79ed |
|---|---|---|---|
| TRELLIS_COMB after packing | 86,136 (103.0%) | 78,324 (93.6%) | 79,252 (94.8%) |
| TRELLIS_DPR16X4 | 1,452 | 1,012 | 1,012 |
| DP16KD | 176 | 200 of 208 | 200 of 208 |

The CI pack of 28b83a5, whose engines place both staying posts of a batch from registers (ea5280b), gives 78,164 logic cells (93.5%) with the same block RAMs.

68b79ed reverts 9e55a16, because the engine alone lost 6 to 11 MHz with it (runs 23 and 24 of the engine record). In the synthesis of the whole design that change had saved 230 LUT4 per engine, not the 40 of a synthesis of the compare alone.

One engine with its queue manager alone went from 18,989 logic cells (run 20 of the engine record, 7de085c) to 17,460 (run 21) and 17,506 after the revert (run 24), with 46 block RAMs against 42. Four such engines leave about 9,200 cells of the 79,252 for the units outside them, with the same caveat on mapping.

The field upgrade adds up to a tenth of the engine and queue-manager logic, about 7,000 cells, which would give about 86,200 cells at 68b79ed, so the device still has no room for it. Only 8 block RAMs are left.

## Tried and not kept

- SEC-DED parity trees as hand-placed LUT4 cells, with the syndrome decoded in two shared halves, saved about 209 cells per engine. The trees have fixed depths, one or two levels more than synthesis chose, and the engine alone then reached 70.96, 75.15, 80.37 and 61.71 MHz against 78.74, 77.13, 77.10 and 75.94 without them. The worst path ran on seeds 1, 2 and 4 from the head of the queue manager's free list through its pointer decode into the job register. The change was dropped. A predecode of the queue manager's syndrome in hand-placed cells (about 71 cells per engine, inside the mapping noise) was not taken either, because no CI check proves its cells equal to the expression.
- The decoder rewritten in Verilog with a shared syndrome predecode mapped to more LUT4, not fewer, in a per-module synthesis (784 against 563 for 98 bits), while in the flat engine the three large decoders took only about 700 LUT4 in all. The per-module view had put 1,800 LUT4 into them.
- `synth_ecp5 -nowidelut` gave 85,125 cells against 86,136 on b5957cb, but the engine with it was slower on every seed in run 13 of the engine record (61.2 to 73.1 MHz against 72.6 to 76.7), and on the units outside the engines it gave 85,401 against 85,316. It is not used.
- In the engine, a registered copy of the consumed-post flags, batch post compares made on arrival, rotated hit-behind logic, any-second from the first matches and a single adder for the FIFO count each gave more cells or a change within the noise.
- Sharing the transmitter's two CRCs (97 and 17 cells worse), clearing the error log's read through the block RAM reset (27 worse), and the inbound and outbound crossing FIFOs in block RAM, which would put the RAM's output delay on the 400 ns path, were not kept or not tried.
- A block RAM for the list's item buffer and an index multiplexer for the pick readers gave no gain or a deeper pick path.

## Fault found

Reading the loop's place rule for these changes showed that in overflow a post picked by the next header was excused from needing a place, although that header returns an overflow completion and takes nothing. A batch such as P0 H1 P2 P3 with the window full then decided three appends, pushed two, lost P3 and left the posted count one too high. The engine test `overflow_batch_posts` (48 cases of one to three posts ahead, two or three behind, window full and with room) failed on it (17 passed, 3 failed, a lost post and a count of 33 against 32), and fc5b70e fixes it (1,057 passed).

## Not checked

The spill log's block RAM drives `spill_request_data` and the request FIFO without an output register. It feeds no decision, but its routed delay has not been looked at. The SRAM controller alone reached 194.4 MHz on its sram clock with the block RAM FIFOs, against 167 asked (211.6 before).
