/^PROBE .* kind / {
  kind = $4
  operations[kind] += $6
  grant[kind] += $8
  link[kind] += $10
  for (i = 12; i <= NF; i++) phase[kind, i - 11] += $i
}
/^PROBE .* cycles .* idle / {
  cycles += $4
  idle += $6
  pop_wait += $8
}
/^PROBE .* waits / {
  for (i = 4; i < NF; i += 2) waits[$i] += $(i + 1)
}
/^PROBE .* lane / {
  lane = $4
  for (i = 5; i < NF; i += 2) lanes[lane, $i] += $(i + 1)
  if (!(lane in seen)) order[++lane_count] = lane
  seen[lane] = 1
}
END {
  split("insert kept moved expire_pop cascade_pop session_pop", names, " ")
  printf "  engine cycles %d, idle %d, popped nodes waiting for the state port %d\n", cycles, idle, pop_wait
  printf "  queued work not started: shift %d settle %d pending %d hold %d other %d drain %d\n",
         waits["shift"], waits["settle"], waits["pending"], waits["hold"], waits["other"], waits["drain"]
  for (kind = 0; kind < 6; kind++) {
    if (operations[kind] == 0) continue
    total = operations[kind]
    text = ""
    for (p = 1; p <= 19; p++) {
      total += phase[kind, p]
      if (phase[kind, p] > 0) text = text sprintf(" %d:%.2f", p, phase[kind, p] / operations[kind])
    }
    printf "  %-11s %6d operations, %5.2f cycles each, phases%s, grant wait %.2f, link %.2f\n",
           names[kind + 1], operations[kind], total / operations[kind], text,
           grant[kind] / operations[kind], link[kind] / operations[kind]
  }
  for (n = 1; n <= lane_count; n++) {
    lane = order[n]
    printf "  lane %d: cycles %d empty %d granted %d hit %d order %d event_credit %d list_credit %d pair %d\n", lane,
           lanes[lane, "cycles"], lanes[lane, "empty"], lanes[lane, "granted"], lanes[lane, "hit"],
           lanes[lane, "order"], lanes[lane, "event_credit"], lanes[lane, "list_credit"], lanes[lane, "pair"]
  }
}
