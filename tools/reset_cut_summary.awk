function point_at(time,    low, high, middle) {
  if (points == 0 || time < from[1])
    return 0
  low = 1
  high = points
  while (low < high) {
    middle = int((low + high + 1) / 2)
    if (from[middle] <= time)
      low = middle
    else
      high = middle - 1
  }
  return low
}

function note(point, kind, text) {
  count[point, kind]++
  if (count[point, kind] <= 4)
    found[point, kind] = found[point, kind] "\n    " text
}

# LOG
FNR == NR && /^\[sdf\]/ {
  files++
  if (match($0, /cells [0-9]+\/[0-9]+ matched \(0 not found, 0 CELLTYPE mismatch\)/)) {
    split(substr($0, RSTART + 6), c, /[\/ ]/); cells += c[1]; if (c[1] != c[2]) bad = bad " cells"
  } else bad = bad " cells"
  if (match($0, /IOPATH [0-9]+ \([0-9]+ applied\)/)) {
    split(substr($0, RSTART), p, /[ (]+/); paths += p[3]; if (p[2] != p[3]) bad = bad " paths"
  } else bad = bad " paths"
  if (match($0, /TIMINGCHECK [0-9]+ \([0-9]+ applied\)/)) {
    split(substr($0, RSTART), t, /[ (]+/); checks += t[3]; if (t[2] != t[3]) bad = bad " checks"
  } else bad = bad " checks"
  if (match($0, /INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied, [0-9]+ unresolved\)/)) {
    split(substr($0, RSTART), w, /[ (,]+/); wires += w[3]; if (w[5] != 0) bad = bad " wires"
  } else bad = bad " wires"
  next
}
FNR == NR && /entries were not applied|cannot read|cannot open|No such file/ { bad = bad " unapplied"; next }
FNR == NR && /^CHANGED / { pending_changed = pending_changed "\n    " $0; next }
FNR == NR && /^SKIP / { pending_skip = $0; next }
FNR == NR && /^SYNC / { pending_sync = $0; next }
FNR == NR && /^(WINDOW|UNKNOWN) / { bench[++bench_rows] = $0; next }
FNR == NR && /^PIN / { pins[$3, $2] = pins[$3, $2] " " $4; next }
FNR == NR && /^POINT / {
  points++
  scenario[points] = $3
  offset[points] = $5
  from[points] = $7
  to[points] = $9
  cut[points] = $11
  entry[points] = $13
  state[points] = $NF
  if ($15 > 0) {
    count[points, "changed"] = $15
    found[points, "changed"] = pending_changed
  }
  skip[points] = pending_skip
  if (pending_sync != "")
    note(points, "sync", pending_sync)
  pending_changed = ""
  pending_skip = ""
  pending_sync = ""
  next
}
FNR == NR && /^RESET CUT DONE$/ { done = 1; next }
FNR == NR && /^status / { status = $2; seconds = $4; next }
FNR == NR { next }

# TIMING-CHECK REPORT
FNR == 1 {
  report = 1
  if ($0 != "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by")
    bad = bad " report_header"
  next
}
{
  if (split($0, field, "\t") != 8 || field[1] !~ /^[0-9]+$/) {
    bad = bad " unparsed_report"
    next
  }
  point = point_at(field[1] / 1000)
  instance = field[2]
  sub(/^[^.]*\.dut\./, "", instance)
  event = sprintf("%.3f", field[6] / 1000)
  if (field[3] ~ /^RM_IHPSG13/) {
    pin = pins[field[2], event]
    note(point, "sram", sprintf("%s %s at %s ns, reference %.3f ns, limit %.3f ns, pins changed then:%s", instance,
         field[4], event, field[5] / 1000, field[7] / 1000, pin == "" ? " none logged" : pin))
  } else if (instance ~ /^u_reset_sync\.first_stage/) {
    note(point, "sync", sprintf("%s %s at %s ns", instance, field[4], event))
  } else {
    note(point, "flop", sprintf("%s (%s) %s at %s ns", instance, field[3], field[4], event))
  }
}

END {
  if (files != 5) bad = bad " sdf_files=" files + 0
  if (!report) bad = bad " no_tchk_report"
  if (status != 0) bad = bad " exit=" status
  if (!done) bad = bad " bench"
  if (error != "") bad = bad " errors"

  for (row = 1; row <= bench_rows; row++) {
    split(bench[row], word, " ")
    text = bench[row]
    sub(/^[A-Z]+ /, "", text)
    sub(/reset_cut_tb\.dut\./, "", text)
    note(point_at(word[2]), "window", text)
  }

  # VERDICT OF EACH POINT
  # A skipped point is listed with what it saw and not judged. Every other point, the first run of each
  # scenario among them, fails on any finding.
  split("changed sram window flop sync", kinds, " ")
  for (point = 0; point <= points; point++) {
    name = point == 0 ? "load" : scenario[point]
    if (point > 0 && state[point] != "first")
      total[name]++
    failed = 0
    for (k = 1; k <= 5; k++)
      if (count[point, kinds[k]] > 0)
        failed = 1
    if (point > 0 && skip[point] != "") {
      skipped[name]++
      printf "%s %s offset %s ns skipped: %s\n", name, corner, offset[point], skip[point] >> details
      continue
    }
    if (!failed)
      continue
    cut_points[name]++
    label = point == 0 ? "table load" : state[point] == "first" ? "first run, rst_n at " cut[point] " ns" : \
            "offset " offset[point] " ns, rst_n at " cut[point] " ns, addressed entry " entry[point]
    printf "%s %s %s:\n", name, corner, label >> details
    for (k = 1; k <= 5; k++) {
      if (count[point, kinds[k]] == 0)
        continue
      sum[name, kinds[k]] += count[point, kinds[k]]
      printf "  %s %d%s%s\n", kinds[k], count[point, kinds[k]], found[point, kinds[k]],
             (count[point, kinds[k]] > 4 ? "\n    ..." : "") >> details
    }
  }

  # SUMMARY
  split("load a b c d", names, " ")
  for (n = 1; n <= 5; n++) {
    name = names[n]
    reasons = bad
    if (name != "load" && total[name] != expected)
      reasons = reasons " points"
    for (k = 1; k <= 5; k++)
      if (sum[name, kinds[k]] > 0)
        reasons = reasons " " kinds[k]
    printf "%-14s %-4s %-6s points %-4d skipped %-3d failed %-4d changed %-4d sram %-4d window %-4d flop %-5d sync %-3d cells %d paths %d wires %d checks %d seconds %s%s\n",
      "reset_cut_" name, corner, reasons == "" ? "passed" : "FAILED", total[name], skipped[name], cut_points[name],
      sum[name, "changed"], sum[name, "sram"], sum[name, "window"], sum[name, "flop"], sum[name, "sync"],
      cells, paths, wires, checks, seconds, reasons == "" ? "" : " (" substr(reasons, 2) ")"
  }
}
