# Planted-fault table, rows found by their text, 2026-12-21

The runner of the planted-fault table (`scripts/mutants.py run`) took a row's
line by its stored number and compared the text there with the row's. Any
edit above a row changed its number, so the runner reported the line as gone
and asked for the row's removal. Rows M1, M4, M9 and M13 left the table that
way although every one of their lines was still in its file. The table's
rule allows a row to leave only when it does not build or its line is gone,
so the four rows are back. Until now the count of caught faults covered only
the rows that were left.

The runner now finds a row's line by its text, which must equal exactly one
whole line of the file, indentation included. It runs the fault at the found
line and prints the number, with the table's number beside it when they
differ. A run fails when a row's text is in no line or in more than one.
Equivalent rows are located as well. `locate --write` puts the found numbers
into the table and leaves it unchanged when a row has no single line, and
`draw` no longer offers a line whose text occurs twice in its file. Whole
lines matter for M1. `held <= 1'b0;` appears on three lines of
`lm_async_fifo.sv`, and only the one in the read-ready branch is indented by
eight spaces.

The old runner on the four rows as drawn, at commit `e70bb14`:

    M1 LINE GONE rtl/wrap/lm_async_fifo.sv:132: the row must be removed from the table
    M4 LINE GONE rtl/mem/lm_mem_arbiter.sv:74: the row must be removed from the table
    M9 LINE GONE rtl/mem/lm_sdram_ctrl.sv:179: the row must be removed from the table
    M13 LINE GONE rtl/mem/lm_record_writer.sv:120: the row must be removed from the table
    mutants: 0 caught, 0 survived, 4 with their line gone

`make mutants` on commit `647dfd3` with the four rows restored (4 min 14 s
on four cores of a shared machine):

    M1 caught by async-fifo: rtl/wrap/lm_async_fifo.sv:144 bit-flipped: held <= 1'b1;
    M4 caught by sdram-efficiency: rtl/mem/lm_mem_arbiter.sv:76 constant-plus-one: if (store_ready && !slot_valid && cmd_ready == 1) cmd_ready <= pick;
    M9 caught by sdram-efficiency: rtl/mem/lm_sdram_ctrl.sv:181 minus-to-plus: else power_timer <= power_timer + 1'b1;
    M13 caught by store-bench: rtl/mem/lm_record_writer.sv:169 equal-inverted: assign packet_state_now = disposition != ADMISSION && admitted ? ADMITTED : packet_state;
    mutants: 12 caught, 0 survived, 5 listed as equivalent, 0 without exactly one line

| Row | Line as drawn | Before | Found at | After, and what the check printed |
|---|---|---|---|---|
| M1 | `lm_async_fifo.sv` 132 | removed as gone | 144 | caught, `sequence 0 follows 0` assertion in the FIFO bench |
| M4 | `lm_mem_arbiter.sv` 74 | removed as gone | 76 | caught, `traffic did not drain within 2000000 cycles` |
| M9 | `lm_sdram_ctrl.sv` 179 | removed as gone | 181 | caught, `power-up violation: command before the power-up wait ended` at cycle 7840 |
| M13 | `lm_record_writer.sv` 120 | removed as gone | 169 | caught, store bench 0 of 32 runs passed |
| whole table | | 13 rows, 8 caught and 5 equivalent (CI run of `5c8ac9f`) | | 17 rows, 12 caught and 5 equivalent, 0 open |

The restored rows keep the status `open`, as every row that each run must
catch. None of them turned out equivalent, so no new row was drawn. The
equivalent rows M3 and M7 had also moved (from lines 144 and 137 of
`lm_sdram_ctrl.sv` to 146 and 139), which the old runner never saw because
it skipped equivalent rows before looking at their lines.

`python3 scripts/mutants.py selftest` runs the matching on three tables of
`tests/cases/mutants`, each with one good row: a row moved by three lines, a
row whose text is gone and a row whose text matches two lines. It printed
`mutants selftest: 3 of 3 cases as expected`. With faults planted in a copy
of the matcher it failed each time: the old comparison by stored number
gave 0 of 3, taking the first of several matches 2 of 3 (the doubled row was
found at line 12 and written into the table), and ignoring indentation 0 of
3.

The runner never runs the unchanged tree, so a check that fails for any
reason, a fault that does not build among them, counts as a catch. For the
four restored rows the failing output above was read, and the async-fifo,
sdram-efficiency and store-bench checks were run on the unchanged tree and
passed. The failures of the other eight caught rows were not examined in
this run.
