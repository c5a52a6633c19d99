#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD:-$root/build/control/faults}
mkdir -p "$work"

caught=0
missed=0

# Each fault is a small edit of a copy of the RTL or the models, and the
# bench named with it must fail on that copy. Names as arguments narrow the set.
only="$*"

# fault: name, bench, file (under rtl/ or tb/models/), old text, new text
try_fault() {
  name=$1
  if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
    return
  fi
  bench=$2
  file=$3
  old=$4
  new=$5
  dir="$work/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/models"
  cp "$root"/rtl/fme_*.sv "$dir/rtl/"
  cp "$root"/tb/models/*.sv "$dir/models/"
  case "$file" in
    fakeram*) target="$dir/models/$file" ;;
    *) target="$dir/rtl/$file" ;;
  esac
  if ! grep -qF -- "$old" "$target"; then
    echo "ERROR $name: text not found in $file"
    missed=$((missed + 1))
    return
  fi
  OLD="$old" NEW="$new" python3 -c 'import os,sys; p=sys.argv[1]; s=open(p).read(); open(p,"w").write(s.replace(os.environ["OLD"], os.environ["NEW"], 1))' "$target"
  if RTL="$dir/rtl" MODELS="$dir/models" BENCHES="$bench" SIMULATORS=icarus BUILD="$dir/build" \
       "$here/run.sh" >"$dir/run.log" 2>&1; then
    echo "MISSED $name (tb_$bench passes)"
    missed=$((missed + 1))
  else
    echo "caught $name"
    caught=$((caught + 1))
  fi
}

try_fault or_write models fakeram_256x64.sv \
  "mem[addr_in] <= wd_in;" "mem[addr_in] <= wd_in | mem[addr_in];"
try_fault no_forwarding eye fme_eye_tile.sv \
  "s1_forward <= issue && s1_valid" "s1_forward <= 1'b0 && s1_valid"
try_fault gate_by_queue_only eye fme_eye_tile.sv \
  "(count != 5'd0) || s1_valid || s2_valid || hold || read_pending || reset" "(count != 5'd0) || reset"
try_fault no_saturation eye fme_eye_tile.sv \
  "lane_step[l] = s2_lane[l] && !lane_ones[l][15];" "lane_step[l] = s2_lane[l];"
try_fault drain_ignores_reservation eye fme_eye_tile.sv \
  "assign drain_issue = queue_ready && !write_slot && !read_pending;" "assign drain_issue = queue_ready && !read_pending;"
try_fault read_ignores_reservation eye fme_eye_tile.sv \
  "assign port_free = !write_slot && !hold;" "assign port_free = !hold;"
try_fault sweep_ignores_flight eye fme_eye.sv \
  "if (in_flight == 4'd0) begin" "if (1'b1 || in_flight == 4'd0) begin"
try_fault no_reset_sweep eye fme_eye.sv \
  "      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
      clear_busy <= 1'b1;" "      sweep_active <= 1'b0;
      sweep_address <= 8'd0;
      clear_busy <= 1'b0;"
try_fault drops_uncounted eye fme_eye_tile.sv \
  "dropped <= arrival_total - accepted;" "dropped <= 4'd0;"
try_fault clear_loses_drop eye fme_eye_tile.sv \
  "drop_count <= {12'd0, dropped};" "drop_count <= 16'd0;"
try_fault highest_first eye fme_eye_tile.sv \
  "slot_select[j][i] = arrival_valid[i] && slot_free[j]" "slot_select[j][i] = arrival_valid[9-i] && slot_free[j]"
try_fault read_behind_drain eye fme_eye_tile.sv \
  "assign drain_issue = queue_ready && !write_slot && !read_pending;" "assign drain_issue = queue_ready && !write_slot;"
try_fault ack_fallen_request apb fme_regs.sv \
  "acknowledge <= request_seen && !request_fell;" "acknowledge <= 1'b1;"
try_fault stale_acknowledge apb fme_apb.sv \
  "!request && !acknowledge_seen;" "!request;"
try_fault unarmed apb fme_regs.sv \
  "assign start = armed && request_seen" "assign start = request_seen"
try_fault no_reset_completion apb fme_apb.sv \
  "end else if (active && core_in_reset) begin" "end else if (1'b0) begin"
try_fault clear_loses_event apb fme_regs.sv \
  "codewords <= 32'(codeword_event);" "codewords <= 32'd0;"
try_fault no_hits_capture apb fme_regs.sv \
  "hits_high[16*e +: 16] <= hit_counts[48*e+32 +: 16];" "hits_high[16*e +: 16] <= hit_counts[48*e+16 +: 16];"
try_fault no_error_saturation apb fme_regs.sv \
  "frame_error_event && frame_errors != 16'hFFFF" "frame_error_event"
try_fault late_upper_carry apb fme_regs.sv \
  "codewords_low_full <= (codewords[15:0] == 16'hFFFE);" "codewords_low_full <= (codewords[15:0] == 16'hFFFF);"
try_fault error_on_command_read apb fme_regs.sv \
  "      6'd2: register_writable = 1'b1;" "      6'd2: register_writable = 1'b0;"
try_fault early_reset_release sync fme_reset_sync.sv \
  "    sync_reset_n <= plain_stage;" "    sync_reset_n <= cleared_stage[1];"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
