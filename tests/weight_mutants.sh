#!/usr/bin/env bash
# Hand mutants of the per-channel weight logic, which the sign-off draw did not reach. Each is
# one edit of the patched copy, and the bench must fail on every one.
set -euo pipefail

source_dir=$1
out_dir=$2
jobs=${3:-4}

# NAME@FILE@SUBSTITUTION
mutants=$(cat <<'LIST'
select1_zero@rtl/top_register_file.v@s/assign select_weight\[channel\] = apb_paddr == ADDRESS_WEIGHT \+ 4 \* channel;/assign select_weight[channel] = channel != 1 \&\& apb_paddr == ADDRESS_WEIGHT + 4 * channel;/
staged_weight0_only@rtl/top_register_file.v@s/\(\|select_weight\);/select_weight[0];/
pending_no_weight3@rtl/top_register_file.v@s/\(\(select_staged \| select_commit\) & pending\)/(((select_staged \& !select_weight[3]) | select_commit) \& pending)/
no_reset_ch2@rtl/top_register_file.v@s/\.en      \(apb_reset \| \(write & select_weight\[channel\]\)\)/.en      ((apb_reset \&\& channel != 2) | (write \& select_weight[channel]))/
swap_fields_ch3@rtl/top_register_file.v@s/rise <= apb_pwdata\[7:0\];\n          fall <= apb_pwdata\[15:8\];/rise <= (channel == 3) ? apb_pwdata[15:8] : apb_pwdata[7:0];\n          fall <= (channel == 3) ? apb_pwdata[7:0] : apb_pwdata[15:8];/
read_slot0@rtl/top_register_file.v@s/read_data = \{16.d0, staged_weight_fall\[8\*slot \+: 8\], staged_weight_rise\[8\*slot \+: 8\]\};/read_data = {16'd0, staged_weight_fall[7:0], staged_weight_rise[8*slot +: 8]};/
common_weights@rtl/denc_top.v@s/\.staged_weight_rise \(staged_weight_rise\[8\*channel \+: 8\]\)/.staged_weight_rise (staged_weight_rise[7:0])/
ch1_takes_ch2@rtl/denc_top.v@s/\.staged_weight_fall \(staged_weight_fall\[8\*channel \+: 8\]\)/.staged_weight_fall (staged_weight_fall[8*(channel == 1 ? 2 : channel) +: 8])/
change_no_weights@rtl/top_channel.v@s/staged_coef, staged_weight_rise, staged_weight_fall\}/staged_coef, cfg_weight_rise, cfg_weight_fall}/
change_always@rtl/top_channel.v@s/wire change = /wire change = 1'b1 | /
decode_ch3_094@rtl/top_register_file.v@s/assign select_weight\[channel\] = apb_paddr == ADDRESS_WEIGHT \+ 4 \* channel;/assign select_weight[channel] = apb_paddr == ADDRESS_WEIGHT + 4 * channel + (channel == 3 ? 8 : 0);/
weight2_write_inverted@rtl/top_register_file.v@s/\.en      \(apb_reset \| \(write & select_weight\[channel\]\)\)/.en      (apb_reset | ((channel == 2 ? !write : write) \& select_weight[channel]))/
LIST
)

run_one() {
    IFS='@' read -r name file expression <<< "$1"
    folder=$out_dir/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$source_dir"/{rtl,tb,tests,sim,model} "$folder"/
    perl -0pi -e "$expression" "$folder/$file"
    if cmp -s "$source_dir/$file" "$folder/$file"; then
        echo "$name: NOT APPLIED"
        return
    fi
    if (cd "$folder" && bash tb/run_bench.sh > bench.log 2>&1) && ! grep -q FAIL "$folder/bench.log"; then
        echo "$name: SURVIVED"
    else
        echo "$name: caught by $(grep FAIL "$folder/bench.log" | awk '{print $1}' | head -3 | tr '\n' ' ')"
    fi
}
export -f run_one
export source_dir out_dir

# The unchanged copy must pass, or no catch means anything.
mkdir -p "$out_dir/unchanged"
cp -r "$source_dir"/{rtl,tb,tests,sim,model} "$out_dir/unchanged"/
if ! (cd "$out_dir/unchanged" && bash tb/run_bench.sh > bench.log 2>&1) || grep -q FAIL "$out_dir/unchanged/bench.log"; then
    echo "the unchanged copy fails its bench, see $out_dir/unchanged/bench.log"
    echo FAIL
    exit 1
fi

printf '%s\n' "$mutants" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | sort | tee "$out_dir/results.txt"
count=$(wc -l < "$out_dir/results.txt")
caught=$(grep -c ': caught' "$out_dir/results.txt" || true)
echo "$caught of $count hand mutants caught"
[ "$caught" -eq "$count" ] || { echo FAIL; exit 1; }
echo PASS
