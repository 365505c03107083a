#!/usr/bin/env bash
# ============================================================================
# lane_faults.sh   top-level cases against planted lane faults
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${JOBS:-3}
out=$(pwd)/build/lane_faults
rm -rf "$out"
mkdir -p "$out"

for tool in perl python3 verilator; do
    command -v "$tool" >/dev/null || { echo "lane_faults: $tool is missing"; exit 1; }
done

# ----------------------------------------------------------------------------
# Faults, each in its own copy of the RTL
# ----------------------------------------------------------------------------
# Both sit in the framer, so they move exactly the named lanes. Each names
# the frame word that must differ at L = 26: band 0 lanes 24 and 25 share
# word 15, band 1 lanes 24 and 25 share word 28.
plant() {
    local name=$1 expression=$2
    mkdir -p "$out/$name"
    cp -r rtl "$out/$name/rtl"
    perl -0pi -e "$expression" "$out/$name/rtl/link/link_framer.sv"
    if cmp -s rtl/link/link_framer.sv "$out/$name/rtl/link/link_framer.sv"; then
        echo "lane_faults: fault $name matches no line of link_framer.sv"
        exit 1
    fi
}

plant swap_band1_24_25 '
    s/defer_data <= \{even1, write_sample1\};/defer_data <= write_lane == 5'"'"'d25 ? {write_sample1, even1} : {even1, write_sample1};/ or die;
    s/flags\[6'"'"'\(LANES\) \+ \{1'"'"'b0, write_lane\}\]/flags[6'"'"'(LANES) + {1'"'"'b0, write_lane[4:1], write_lane[0] ^ (write_lane[4:1] == 4'"'"'d12)}]/ or die'
plant drop_band0_25 '
    s/band0_sample  <= \{rq0_i, rq0_q\};/band0_sample  <= rq0_slot == 5'"'"'d25 ? 16'"'"'d0 : {rq0_i, rq0_q};/ or die'
words="swap_band1_24_25:28 drop_band0_25:15"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Every case unless cases are named. A case at another lane count has no
# lanes 24 and 25 and is not run.
names=${*:-$(basename -s .json tests/cases/*.json)}
cases=""
for name in $names; do
    path=tests/cases/$name.json
    [ -f "$path" ] || { echo "lane_faults: $path is missing"; exit 1; }
    [ -f "build/cases/$name/case.json" ] || { echo "lane_faults: build/cases/$name is missing, run make cases"; exit 1; }
    lanes=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["L"])' "$path")
    if [ "$lanes" != 26 ]; then
        echo "SKIP        $name at L = $lanes: $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("channels", "no reason given"))' "$path")"
        continue
    fi
    cases="$cases $name"
done
[ -n "$cases" ] || { echo "lane_faults: no cases"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A fault is caught by a case only if the case fails and its log shows the
# fault's word differing, so a build failure or a time-out is never a catch.
caught=0
missed=0
for entry in $words; do
    fault=${entry%%:*}
    word=${entry##*:}
    mkdir -p "$out/$fault/log"
    printf '%s\n' $cases | xargs -P "$jobs" -I{} bash -c \
        "bash tb/top/run.sh build/cases/{} --rtl '$out/$fault/rtl' > '$out/$fault/log/{}.log' 2>&1"
    for name in $cases; do
        log=$out/$fault/log/$name.log
        sim=$(sed -n 's/^run.sh: case .* FAILED (exit .*), log in \(.*\)$/\1/p' "$log")
        line=""
        [ -n "$sim" ] && [ -f "$sim" ] && line=$(grep -m1 "^INFO    word $word differs" "$sim")
        if [ -n "$line" ]; then
            caught=$((caught + 1))
            echo "CAUGHT      $fault  $name  ${line#INFO    }"
        else
            missed=$((missed + 1))
            echo "MISSED      $fault  $name"
            tail -5 "$log"
        fi
    done
done

echo "lane_faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
