# ----------------------------------------------------------------
# clock_gate_misses.awk : missed checks on clock gates by cause
# ----------------------------------------------------------------

# Arguments: the clock domain of each gate cell (scripts/clock_gate_domains.py),
# the run's log, then its timing check report. A miss on a clock gate
# cell is asynchronous when it lies within REACTION ps after a change of
# its own domain's reset port (rst_tx_n for clk_tx, rst_sys_n for clk_sys),
# or of test_mode or scan_en, which reach both domains. The testbench
# prints the pins at each change as a pins line. A miss ahead of the first
# pins line is put down to the power-up reset, which settles the logic
# from its unknown start. Every other miss is unexplained, also one that
# follows the other domain's reset alone. One line is printed per miss.
# SWAP=1 reads every gate as the other domain's, for the bad case.

BEGIN {
  FS = "\t"
  pin_name[1] = "rst_tx_n"; pin_name[2] = "rst_sys_n"; pin_name[3] = "test_mode"; pin_name[4] = "scan_en"
  reaches["clk_tx", 1] = 1; reaches["clk_tx", 3] = 1; reaches["clk_tx", 4] = 1
  reaches["clk_sys", 2] = 1; reaches["clk_sys", 3] = 1; reaches["clk_sys", 4] = 1
  other["clk_tx"] = "clk_sys"; other["clk_sys"] = "clk_tx"
}

FNR == 1 { file++ }

# Domains
file == 1 {
  if (NF != 2 || !($2 in other)) { print "unparsed clock domain line: " $0; bad = 1; exit 1 }
  domain_of[$1] = SWAP ? other[$2] : $2
  next
}

# Pin changes, each kept with the pins that changed
file == 2 && /^pins at / {
  split($0, field, " ")
  if (field[5] != "rst_tx_n" || field[7] != "rst_sys_n" || field[9] != "test_mode" || field[11] != "scan_en") {
    print "unparsed pins line: " $0; bad = 1; exit 1
  }
  count++
  change_at[count] = field[3] + 0
  change_text[count] = ""
  for (pin = 1; pin <= 4; pin++) {
    value = field[4 + 2 * pin]
    changed[count, pin] = count == 1 || value != level[pin]
    if (changed[count, pin] && count > 1) {
      change_text[count] = change_text[count] (change_text[count] == "" ? "" : " and ") pin_name[pin] (value == "1" ? " rose" : " fell")
    }
    level[pin] = value
  }
  if (count == 1) change_text[count] = "the checks started"
  next
}

file == 3 && FNR == 1 && $1 != "t" { print "unreadable timing check report: " FILENAME; bad = 1; exit 1 }

file == 3 && FNR > 1 {
  if (NF < 8) { print "unparsed timing check line: " $0; bad = 1; exit 1 }
  if ($3 !~ /sdlclkp|dlxtn/) next
  at = $1 + 0
  instance = $2
  sub(/^[^.]*\.dut\./, "", instance)
  if (!(instance in domain_of)) { print "no clock domain for " $2; bad = 1; exit 1 }
  domain = domain_of[instance]

  # Latest change of the gate's own pins, and of any pin
  own = 0
  last = 0
  for (number = 1; number <= count && change_at[number] <= at; number++) {
    last = number
    for (pin = 1; pin <= 4; pin++) if (changed[number, pin] && ((domain, pin) in reaches)) own = number
  }

  owner = $2 ~ /\.u_occ_(tx|sys)\./ ? "controller" : "bank"
  if (last == 0) {
    cause = "asynchronous, power-up"
  } else if (own > 0 && at - change_at[own] <= REACTION) {
    cause = sprintf("asynchronous, %d ps after %s", at - change_at[own], change_text[own])
  } else if (own > 0) {
    cause = sprintf("unexplained, %d ps after %s", at - change_at[own], change_text[own])
  } else {
    cause = "unexplained, no pin of its domain changed"
  }
  if (last != own && cause ~ /^unexplained/) cause = cause sprintf(" and %d ps after %s", at - change_at[last], change_text[last])
  printf "%s %s %s %s %s %s short by %s ps: %s\n", RUN, owner, domain, at, $2, $4, $8, cause
}

END { if (!bad && file < 3) { print "no timing check report read"; exit 1 } }
