#!/bin/bash
# Check the Murphi models of the link protocol, the packer pipeline and the
# link restart.
#
# Each run writes a copy of a model with some constants changed, or with one
# rule broken on purpose, generates its verifier with rumur, compiles it and
# runs it. The broken copies must fail with the named message, so that every
# property is seen to catch a fault. The script fails when a run ends
# otherwise, or when the checks of one model take more than five minutes.

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/d2d/murphi}
threads=4
model_limit=300
mkdir -p "$build"

failures=0
declare -A model_seconds

# run NAME MODEL EXPECT EDIT [CONST=VALUE ...]
#   EXPECT is "pass" or a pattern (grep -E) for the error the verifier must report.
#   EDIT is "-" or a sed expression that must change the model.
run() {
  local name=$1 model=$2 expect=$3 edit=$4
  shift 4
  local dir=$build/$name
  mkdir -p "$dir"
  cp "$here/$model.m" "$dir/model.m"

  local setting
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key : " "$dir/model.m"; then
      echo "$name: no constant $key in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key : .*;/  $key : $value;/" "$dir/model.m"
  done

  if [ "$edit" != "-" ]; then
    cp "$dir/model.m" "$dir/model.before"
    sed -i "$edit" "$dir/model.m"
    if cmp -s "$dir/model.before" "$dir/model.m"; then
      echo "$name: the edit did not apply"
      failures=$((failures + 1))
      return
    fi
  fi

  if ! rumur --quiet --threads $threads --deadlock-detection off --pack-state off \
       --output "$dir/verifier.c" "$dir/model.m" > "$dir/rumur.log" 2>&1; then
    echo "$name: rumur failed, see $dir/rumur.log"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread > "$dir/gcc.log" 2>&1; then
    echo "$name: gcc failed, see $dir/gcc.log"
    failures=$((failures + 1))
    return
  fi

  local start end status seconds states result
  start=$(date +%s)
  timeout $model_limit "$dir/verifier" > "$dir/verifier.log" 2>&1
  status=$?
  end=$(date +%s)
  seconds=$((end - start))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$dir/verifier.log" | tail -1 | cut -d' ' -f1)

  # Broken copies are examples, not part of the model's own time.
  if [ "$expect" = "pass" ]; then
    model_seconds[$model]=$(( ${model_seconds[$model]:-0} + seconds ))
  fi

  if [ $status -eq 124 ]; then
    result="FAIL (over $model_limit s)"
  elif [ "$expect" = "pass" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$dir/verifier.log"; then
      result=pass
    else
      result="FAIL: $(grep -m1 -A2 -e 'error trace for' -e 'not hit' -e 'violated' "$dir/verifier.log" | grep -v -e '^$' -e 'error trace for' | head -1 | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ $status -ne 0 ] && grep -qE "$expect" "$dir/verifier.log"; then
      result="fails as it must"
    else
      result="FAIL: expected \"$expect\""
    fi
  fi
  case $result in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-40s %-15s %12s states %5d s  %s\n' "$name" "$model" "${states:-?}" "$seconds" "$result"
}

command -v rumur > /dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }

# link and ordering protocol
run link_both_directions link_protocol pass -
run link_three_requests link_protocol pass - REQUESTS=3 REVERSE_FLITS=0 MAX_ERRORS=0
run link_two_errors link_protocol pass - REVERSE_FLITS=0 MAX_ERRORS=2

# packer pipeline
run packer packer_pipeline pass -
run packer_two_naks packer_pipeline pass - MAX_NAKS=2 MAX_OWED=0
run packer_data_lag_one packer_pipeline pass - DATA_LAG=1 WRITE_LATENCY=4

# link restart
run restart link_restart pass -
run restart_three_in_flight link_restart pass - CHANNEL_DEPTH=3 DATA_FLITS=1

# broken copies of the link model
run broken_release_at_header link_protocol "a write not yet performed is pending in the filter" \
  '/place(HEADER_SLOT, id);/,/mark_vc1(NO_RELEASE);/s/mark_vc1(NO_RELEASE);/mark_vc1(requests[id].line);/; /if data_left = 0 then/,/mark_vc1(requests\[data_id\].line);/s/mark_vc1(requests\[data_id\].line);/mark_vc1(NO_RELEASE);/' \
  REVERSE_FLITS=0
run broken_no_keepalive link_protocol "liveness property" \
  '/if in_flight(s) > 0 then/,/send_control(s);/s/send_control(s);//' \
  REQUESTS=2 REVERSE_FLITS=0
run broken_no_control_when_window_full link_protocol "liveness property" \
  's/owes(s) & !can_start_data(s) & !(s = 0 \& building)/owes(s) \& !can_start_data(s) \& window_free(s) \& !(s = 0 \& building)/' \
  REVERSE_FLITS=2 MAX_ERRORS=0

# broken copies of the packer model
run broken_packer_release_at_header packer_pipeline "write released before its last data slot" \
  's/mark_vc1(write_id);/mark_vc1(NO_REQUEST);/; /vc1_credits := vc1_credits - 1 - DATA_SLOTS;/{n;s/mark_vc1(NO_REQUEST);/mark_vc1(id);/}'
run broken_packer_abort_flit packer_pipeline "data flit cut short|beat out of place" \
  's/^    new_open := \(.*\);$/    new_open := \1 \& !freeze;/'
run broken_packer_read_while_draining packer_pipeline "replay SRAM read and write in one edge" \
  's/^    begin_replay := \(.*\) \& !new_open;$/    begin_replay := \1;/'
run broken_packer_request_at_flit_boundary packer_pipeline "flit between the flit in progress and the named flit" \
  's/^    blocked := .*;$/    blocked := false;/; s/^    discard := .*;$/    discard := false;/' \
  MAX_NAKS=2 MAX_OWED=0
run broken_packer_beat0_after_nak packer_pipeline "flit between the flit in progress and the named flit" \
  's/^    blocked := .*;$/    blocked := false;/' \
  MAX_NAKS=2 MAX_OWED=0
run broken_packer_beat0_kept_for_request packer_pipeline "flit between the flit in progress and the named flit" \
  's/^    discard := .*;$/    discard := false;/' \
  MAX_NAKS=2 MAX_OWED=0
run tight_packer_read_latency packer_pipeline "unloaded read over its latency" - READ_LATENCY=2
run tight_packer_write_latency packer_pipeline "unloaded write over its latency" - WRITE_LATENCY=4
run tight_packer_nak_latency packer_pipeline "NAK to first replayed beat over its limit" - NAK_LATENCY=4

# broken copies of the restart model
run broken_restart_on_any_init link_restart "restart ended before the far receiver restarted" \
  's/^        if f.nak then$/        if true then/'
run broken_restart_fields_from_init link_restart "restart ended before the far receiver restarted" \
  '/receiver restarted after accepting a data flit/a\        take_fields(r);'
run broken_restart_nak_before_init link_restart "restart ended before the far receiver restarted" \
  's/^    if receivers\[1 - s\].state = RESTARTED then$/    if true then/'
# This copy marks a NAK owed for an init flit that arrives after the restart,
# and sends that answer as an init flit instead of a control flit.
run broken_restart_init_after_end link_restart "receiver restarted after accepting a data flit" \
  's/^  channels : array \[Side\] of Channel;$/&\n  answer_by_init : array [Side] of boolean;/
   s/^    channels\[s\].count := 0;$/&\n    answer_by_init[s] := false;/
   s/^        x.state := RESTARTED;$/&\n        answer_by_init[r] := answer_by_init[r] | partitions[r].restart = ENDED;/
   s/^    send(s, CONTROL_FLIT, 0);$/    send(s, (answer_by_init[s] ? INIT_FLIT : CONTROL_FLIT), 0);\n    answer_by_init[s] := false;/
   s/^      send(s, DATA_FLIT, q);$/&\n      answer_by_init[s] := false;/'
run broken_restart_accepts_ahead link_restart "data flit accepted out of sequence" \
  's/if f.seq = x.expected then/if f.seq >= x.expected then/'
run broken_restart_ends_only_on_answer link_restart "liveness property" \
  '/^procedure take_fields/,/^end;/s/^  end_restart(r);$//'

for model in link_protocol packer_pipeline link_restart; do
  echo "$model: ${model_seconds[$model]:-0} s in all"
  if [ "${model_seconds[$model]:-0}" -gt $model_limit ]; then
    echo "$model: over $model_limit s"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "MODEL CHECK FAILED ($failures)"
  exit 1
fi
echo "MODEL CHECK PASSED"
