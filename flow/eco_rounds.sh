#!/bin/sh
# ECO ROUNDS ON THE ROUTED DATABASE
# Runs the hold ECO (flow/eco.tcl) or the threshold voltage ECO (flow/eco_vt.tcl) round after round, each round in
# sessions of its own on the parasitics that the round before extracted, until nothing is left to mend, a round
# changes nothing, or MAX_ROUNDS rounds have passed. A late block whose misses exceed one round then still closes.
#
#   hold  6_eco_ff_rN, then 6_eco_ss_rN: hold repaired with FF alone, then with SS alone, first by slower flavours of
#         the cells on the failing paths, then by hold buffers; new cells placed, their nets and their neighbours'
#         routed again and the block extracted. Another round at the same corner follows while
#         an endpoint is within the 5 ps hold margin there.
#   vt    6_1_vt_rN_setup: cells on paths within 5 ps of setup at SS swapped to a faster flavour (SS alone);
#         6_1_vt_rN: swaps that bring a path within 1 ps of hold reverted (FF alone) and the block extracted. Another
#         round follows while the setup phase swapped cells and the hold phase kept some of them; a reverted cell is
#         never swapped again.
#
# The last round's database and parasitics become the stage's output (6_eco or 6_1_vt), and each round's figures are
# gathered in reports/6_eco_rounds.rpt or reports/6_1_vt_rounds.rpt.
set -eu
kind=$1
build=$BUILD_DIR
reports=$build/reports
max_rounds=${MAX_ROUNDS:-3}
mkdir -p "$reports"

stage() {
  env "$@" "${OPENROAD:-openroad}" -no_init -no_splash -threads "$THREADS" -exit scripts/run_stage.tcl
}

# A field of a round's status file: 'name value' lines written by the round's last session
field() {
  value=$(sed -n "s/^$2 //p" "$1")
  if [ -z "$value" ]; then
    echo "eco_rounds: $1 has no $2 line" >&2
    exit 1
  fi
  echo "$value"
}

case $kind in
hold)
  summary=$reports/6_eco_rounds.rpt
  rm -f "$build"/6_eco_ff_r* "$build"/6_eco_ss_r* "$reports"/6_eco_ff_r* "$reports"/6_eco_ss_r* "$summary"
  from=5_final
  rounds=0
  for corner in ff ss; do
    round=1
    while :; do
      to=6_eco_${corner}_r$round
      # A round whose route found a pin without an access point has written it down; the round runs again in a new
      # session with that net routed again too, three attempts at most
      attempt=1
      while ! stage CORNER=$corner ECO_FROM=$from ECO_TO=$to STAGE=flow/eco.tcl; do
        pins=$(cat "$build/$to.access_pins" 2>/dev/null | wc -l)
        if [ "$attempt" -ge 3 ] || [ "$pins" -lt "$attempt" ]; then
          echo "eco_rounds: $to failed (attempt $attempt, $pins pins without access written down)" >&2
          exit 1
        fi
        echo "$corner round $round: attempt $attempt stopped at a pin without an access point" \
          "($(tail -1 "$build/$to.access_pins")); run again" >> "$summary"
        attempt=$((attempt + 1))
      done
      status=$build/$to.status
      slower=$(field "$status" swapped_slower)
      changed=$(field "$status" changed_cells)
      left=$(field "$status" endpoints_left)
      echo "$corner round $round: $(field "$status" hold_before) ps hold at $corner before," \
        "$(field "$status" hold_after) ps after; $slower cells swapped slower, $changed new or changed cells," \
        "$(field "$status" nets_routed) nets routed again; $left endpoints within the margin after extraction" \
        >> "$summary"
      from=$to
      rounds=$((rounds + 1))
      if [ "$left" -eq 0 ] || [ "$((changed + slower))" -eq 0 ] || [ "$round" -ge "$max_rounds" ]; then
        break
      fi
      round=$((round + 1))
    done
  done
  cp "$build/$from.odb" "$build/6_eco.odb"
  cp "$build/$from.spef" "$build/6_eco.spef"
  echo "rounds run: $rounds; output from $from" >> "$summary"
  cat "$summary"
  ;;
vt)
  rm -f "$build"/6_1_vt_r* "$reports"/6_1_vt_r*
  summary=$reports/6_1_vt_rounds.rpt
  kept=$build/6_1_vt_kept.txt
  {
    echo "# Cells swapped to a faster flavour by flow/eco_vt.tcl and kept after the hold phase: round, instance,"
    echo "# master before the round, master after it"
  } > "$kept"
  from=6_eco
  round=1
  while :; do
    stage CORNER=ss ECO_PHASE=setup VT_FROM=$from VT_ROUND=$round STAGE=flow/eco_vt.tcl
    swapped=$(field "$build/6_1_vt_r${round}_setup.status" swapped)
    if [ "$swapped" -eq 0 ]; then
      echo "round $round: $(field "$build/6_1_vt_r${round}_setup.status" setup_before) ps setup at SS;" \
        "no path within the margin or no cell left to swap" >> "$summary"
      break
    fi
    stage CORNER=ff ECO_PHASE=hold VT_FROM=$from VT_ROUND=$round STAGE=flow/eco_vt.tcl
    status=$build/6_1_vt_r$round.status
    kept_now=$(field "$status" kept)
    echo "round $round: $(field "$build/6_1_vt_r${round}_setup.status" setup_before) ps setup at SS before," \
      "$(field "$build/6_1_vt_r${round}_setup.status" setup_after) ps after the swaps; $swapped cells swapped," \
      "$(field "$status" reverted) reverted for hold, $kept_now kept; hold at FF $(field "$status" hold_after) ps" \
      "after extraction" >> "$summary"
    sed -e '/^#/d' -e "s/^/$round /" "$build/6_1_vt_r${round}_kept.txt" >> "$kept"
    from=6_1_vt_r$round
    if [ "$kept_now" -eq 0 ] || [ "$round" -ge "$max_rounds" ]; then
      break
    fi
    round=$((round + 1))
  done
  cp "$build/$from.odb" "$build/6_1_vt.odb"
  cp "$build/$from.spef" "$build/6_1_vt.spef"
  echo "output from $from" >> "$summary"
  cat "$summary"
  ;;
*)
  echo "eco_rounds: unknown kind '$kind' (hold or vt)" >&2
  exit 1
  ;;
esac
