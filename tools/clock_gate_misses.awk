# ----------------------------------------------------------------
# clock_gate_misses.awk : missed checks on clock gates by cause
# ----------------------------------------------------------------

# Arguments: the run's log, then its timing check report. A miss on a
# clock gate cell is asynchronous when it lies within REACTION ps after
# a change of a reset port, test_mode or scan_en (the testbench prints
# each as a pins line), or ahead of the first such line, while the
# power-up reset settles the logic from its unknown start. Every other
# miss is unexplained. One line is printed per miss.

BEGIN { FS = "\t" }

FNR == 1 { file++ }

file == 1 && /^pins at [0-9]+ ps: / {
  split($0, field, " ")
  count++
  change_at[count] = field[3] + 0
  change_text[count] = $0
  sub(/^pins at [0-9]+ ps: /, "", change_text[count])
  next
}

file == 2 && FNR == 1 && $1 != "t" { print "unreadable timing check report: " FILENAME; bad = 1; exit 1 }

file == 2 && FNR > 1 {
  if (NF < 8) { print "unparsed timing check line: " $0; bad = 1; exit 1 }
  if ($3 !~ /sdlclkp|dlxtn/) next
  at = $1 + 0
  last = 0
  for (number = 1; number <= count; number++) if (change_at[number] <= at) last = number
  owner = $2 ~ /\.u_occ_(tx|sys)\./ ? "controller" : "bank"
  if (last == 0) {
    cause = "asynchronous, power-up"
  } else if (at - change_at[last] <= REACTION) {
    cause = sprintf("asynchronous, %d ps after %s", at - change_at[last], change_text[last])
  } else {
    cause = sprintf("unexplained, %d ps after %s", at - change_at[last], change_text[last])
  }
  printf "%s %s %s %s %s short by %s ps: %s\n", RUN, owner, at, $2, $4, $8, cause
}

END { if (!bad && file < 2) { print "no timing check report read"; exit 1 } }
