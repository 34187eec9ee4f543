# ooc-05: the parser alone, before and after its word-position flags

`SEED=n bash flow/ooc.sh NAME net_rx 125 FILES`, with the file list of
flow/ooc_units.sh, on seeds 1 and 2. "Before" is net_rx.sv at commit 51f2909,
"after" is commit 288e906. Figures are after routing.

## Cause

The release run's seed 1 missed clk_core on port 3's parser advance (pnr-15),
and pnr-08, pnr-09, pnr-11 and pnr-13 name the same path. The advance was
decided from the word index: `beat_index` was compared with the header word,
whose position depends on the captured extension flag, and the result gated
`can_process`, `advance`, and through them the push, the drop decision and
the enables of every captured field. Out of context the path starts at
`beat_index` on both seeds:

    before, seed 1  beat_index[4] -> header compare -> in_ready -> advance -> push
                    -> accept_header register            6.39 ns, 1.65 ns logic, 4.74 ns routing
    before, seed 2  beat_index[7] -> header compare -> in_ready -> advance
                    -> crc_error_count.CE                6.68 ns, 1.65 ns logic, 5.03 ns routing

## Fix

Every compare of the word index that feeds a per-beat decision is now made
one cycle early, as the beat is loaded, from the index of the next word and
stored in a flag beside the beat: start of frame, header word, up to the
header word, inside the payload, covered end and end word. The advance and
the push are then decided from flip-flops with no compare on the way. The
decode of the
captured fields is unchanged, and so is the latency at every port. The only
word whose flags see old values of the extension flag and the lengths is word
6, which is loaded as word 5 captures them, and it lies below the header word
and the payload for any values.

## Result

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 156.47 | 173.55 | `checksum_sum` through the IPv4 checksum fold to `drops`, 5.76 ns |
| 2 | 149.68 | 159.21 | `checksum_sum` through its own adder chain, 6.28 ns |

| Cells | Before | After |
|---|---|---|
| LUT4 | 518 | 516 |
| TRELLIS_FF | 744 | 750 |
| CCU2C | 112 | 113 |

Neither seed now has the advance on its worst path. The net unit testbench
(tb/unit/net/run.sh) passes all 20 of its tests, including the check that
every signal to the transport leaves a flip-flop, when its lint step is given
a waiver for the ATOMICS parameter. net_rx.sv declares that parameter but does
not use it yet, and as committed the bench stops at that lint finding, as it
does at commit 51f2909. No full-device place and route was run on this
change, so whether seed 1 of pnr-15 now meets clk_core is not known.
