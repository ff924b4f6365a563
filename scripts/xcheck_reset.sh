#!/usr/bin/env bash
# Four-state reset simulation of speke_det in Icarus
set -u -o pipefail
cd "$(dirname "$0")/.."

start=$SECONDS
out=build/ownchecks/xcheck
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  out=build/ownchecks/xcheck_bad
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi
rm -rf "$out"
mkdir -p "$out"

error() {
  echo "XCHECK ERROR: $1 ($((SECONDS - start)) s)"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || error "no $tool on PATH"
done

rtl=(rtl/speke_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/speke_pkg.sv ] || rtl+=("$file")
done
models=(tests/xcheck/ICGx1_ASAP7_75t_L.sv tests/xcheck/fakeram_256x128.sv
        tests/xcheck/fakeram7_256x32.sv tests/xcheck/fakeram7_256x34.sv)

# With --bad, a copy of dn_link_tx without the reset of dn_first replaces
# it, so dn_first is unknown until the first beat and the run must fail
if [ $bad -eq 1 ]; then
  sed '/if (!rst_n) begin/,/end else begin/{/^ *dn_first <= 1.b0;$/d}' rtl/dn_link_tx.sv > "$out/dn_link_tx.sv"
  [ "$(diff rtl/dn_link_tx.sv "$out/dn_link_tx.sv" | grep -c '^<')" -eq 1 ] \
    || error "the reset of dn_first was not found in rtl/dn_link_tx.sv"
  rtl=("${rtl[@]/#rtl\/dn_link_tx.sv/$out/dn_link_tx.sv}")
fi

# Flops that the resets reach, from the RTL flattened with the macros and
# clock gates as black boxes
blackboxes=()
for model in "${models[@]}"; do
  blackboxes+=(--blackboxed-module "$(basename "$model" .sv)")
done
cat > "$out/flops.ys" << EOF
read_slang --top speke_det --ignore-assertions ${blackboxes[*]} ${rtl[*]} ${models[*]}
hierarchy -top speke_det
proc
memory_collect
memory_map
opt_expr
opt_clean
opt_dff
opt_clean
rename -wire t:\$*dff*
flatten
write_json $out/design.json
EOF
yosys -q -l "$out/yosys.log" "$out/flops.ys" > /dev/null 2>&1 || error "Yosys failed, see $out/yosys.log"
python3 scripts/xcheck_reset_flops.py "$out/design.json" "$out/reset_flops.sv" \
  --scope speke_det_xcheck_tb.dut --set rst_n=0 hresetn=0 scan_mode=0 scan_en=0 > "$out/flops.log" 2>&1 \
  || error "$(tail -n 1 "$out/flops.log")"

# Simulation
iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s speke_det_xcheck_tb \
  "${rtl[@]}" "${models[@]}" "$out/reset_flops.sv" tests/xcheck/speke_det_xcheck_tb.sv \
  > "$out/iverilog.log" 2>&1 || error "Icarus could not build the bench, see $out/iverilog.log"
timeout 900 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?

result=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ -n "$result" ] || error "the simulation ended with status $status and no result, see $out/sim.log"
if [ $status -eq 0 ] && [[ $result == "XCHECK PASS"* ]]; then
  echo "$result ($((SECONDS - start)) s)"
  exit 0
fi
grep -E '^  [^ ]' "$out/sim.log" | head -n 10
echo "$result ($((SECONDS - start)) s)"
exit 1
