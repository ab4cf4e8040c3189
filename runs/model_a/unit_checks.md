# Variant A unit checks

Commands:

    make model-test
    for b in NAME ...; do TMC_BREAK=$b build/model/tests/test_variant_a; done

Both suites pass on good input:

    test_huffman: 14 passed, 0 failed
    test_variant_a: 30 passed, 0 failed

Every check was seen failing once. The environment variable TMC_BREAK names one spoiled input,
and the suite then exits non-zero with these lines.

| Suite | TMC_BREAK | Spoiled input | Failing check |
|---|---|---|---|
| test_huffman | missing_symbols | one length set to 0 | histogram with missing symbols gives every symbol a code of 1..15 bits |
| test_huffman | order | counts of symbols 32 and 34 swapped | frequent symbols get the shorter codes |
| test_huffman | fibonacci | flat counts | fibonacci counts exceed 15 bits without the limit |
| test_huffman | length_limit | unlimited lengths | limited code is complete and at most 15 bits |
| test_huffman | limit_order | lengths reversed | most frequent symbol keeps the shortest code |
| test_huffman | tie_rule | lengths of symbols 0 and 2 swapped | tie rule merges the two lowest indices first |
| test_huffman | canonical | one length changed | canonical codes match the DEFLATE example |
| test_huffman | initial_tables | one width length changed | reset tables are complete codes of 1..15 bits in every class |
| test_huffman | initial_pad | symbol 31 in place of 32 | reset table codes a zero pad residual in 2 bits |
| test_huffman | round_trip | one stream bit flipped | 20,000 random symbols of every class decode as sent |
| test_huffman | bit_packing | first bit flipped | first word packed msb first, fields read back in order, read past the end is flagged |
| test_huffman | bit_count | one bit appended | 42 bits fill two words |
| test_variant_a | coded | peak overflow set | three-track event is coded (and four more) |
| test_variant_a | assign_all | one pad moved by 12.5 pads | every cluster on a straight track is assigned |
| test_variant_a | length_field | one word too many expected | word 0 length counts the payload |
| test_variant_a | fit | reference pads moved by half a pad | fitted pads within a quarter pad of the straight tracks |
| test_variant_a | accepts | generation 9 without lengths | decoder accepts the fragment |
| test_variant_a | round_trip | one bit of C1 flipped | decoder restores every cluster within half a step |
| test_variant_a | pad_quantization | residuals to 64 | every pad residual inside the largest window fits its alphabet |
| test_variant_a | quantization | residuals to 128 | every time residual inside the largest window fits its alphabet |
| test_variant_a | charge | bound of 1/32 | charge restored within 1/16 of its value |
| test_variant_a | table_switch | generation 0 expected at 2W | generation 0 until 2W, 1 from 2W, 2 from 3W |
| test_variant_a | switch_count | events end before 3W | two switches in four windows |
| test_variant_a | switch_source | one count changed | table used from 2W is built from events 0..W-1 |
| test_variant_a | differs | reset counts compared | the rebuilt table differs from the reset table |
| test_variant_a | repeat | event 117 expected | lengths after reset, then every 16 events |
| test_variant_a | late | event 16 not raw | repeat due on a raw fragment goes out with the next coded one |
| test_variant_a | missed_bad | one bit of C1 flipped at 2W + 20 | no fragment decodes to wrong clusters |
| test_variant_a | missed_switch | switch fragment delivered | 15 fragments after the lost switch report no table, decoding resumes at the repeat |
| test_variant_a | before_reset | events end before 2W | generation 1 before the reset |
| test_variant_a | core_reset | lengths not due after reset | first fragment after a core reset repeats the lengths |
| test_variant_a | overflow | overflow flag cleared | 17 peaks give a raw fragment, raw fragment carries every cluster unchanged |
| test_variant_a | buffer | one cluster per row | coded fragment over 512 buffered words goes raw |
| test_variant_a | tiny | three tracks | three clusters go raw because raw is smaller |
| test_variant_a | forward | register bit cleared | unassigned cluster follows the coded part raw |
| test_variant_a | forward_restore | one bit of C1 flipped | assigned clusters still restored |
| test_variant_a | decoder_rejects | length block left intact | incomplete code lengths are rejected |
| test_variant_a | payload_length | length left intact | wrong payload length is rejected |
| test_variant_a | stage_cycles | bound of 1,000 | stage at 16 tracks within 1,400 + (4 + f)N |
| test_variant_a | rebuild | 100 cycles per event | table rebuild finishes within W events of at least 1,024 cycles |

The top-level cases of R2 and R8 (a datagram lost at a switch, a rare residual just after a
switch) are not part of these suites and were not run.
