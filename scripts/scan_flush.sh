#!/usr/bin/env bash
# usage: scripts/scan_flush.sh mfp_plane|mfp_top [CASE.awk]
#        scripts/scan_flush.sh cases [mfp_plane|mfp_top]
# A CASE is an awk program applied to the chain definitions before the run,
# to show that the flush fails on a wrong definition. "cases" runs the cases
# under tests/cases/scan_flush of one level ("# level:" line, mfp_plane by
# default) and passes when each fails with the message on its "# expect:"
# line.
set -u
cd "$(dirname "$0")/.."

level=${1:-}
case_file=${2:-}
out_root=${SCAN_FLUSH_OUT:-build/scan_flush}
plane_netlist=${SCAN_FLUSH_PLANE_NETLIST:-build/flow/results/asap7/mfp_plane/eco/6_final.v}
top_netlist=${SCAN_FLUSH_TOP_NETLIST:-build/flow/results/asap7/mfp_top/eco/6_final.v}
plane_chains=${SCAN_FLUSH_PLANE_CHAINS:-flow/mfp_plane/scan_chains.txt}
top_chains=${SCAN_FLUSH_TOP_CHAINS:-flow/mfp_top/scan_chains.txt}
jobs=${SCAN_FLUSH_JOBS:-$(nproc)}

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

miss() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

# bad definitions
if [ "$level" = cases ]; then
  case_level=${2:-mfp_plane}
  mkdir -p "$out_root/cases"
  for case_path in tests/cases/scan_flush/*.awk; do
    name=$(basename "$case_path" .awk)
    expect=$(sed -n 's/^# expect: //p' "$case_path")
    target=$(sed -n 's/^# level: //p' "$case_path")
    [ "${target:-mfp_plane}" = "$case_level" ] || continue
    log="$out_root/cases/$name.log"
    if [ -z "$expect" ]; then
      miss "case $name: no expect line"
      continue
    fi
    if SCAN_FLUSH_OUT="$out_root" "$0" "$case_level" "$case_path" > "$log" 2>&1; then
      miss "case $name: flush passed on a wrong definition, see $log"
    elif grep -qE "$expect" "$log"; then
      echo "PASS case $name: flush failed with: $(grep -m1 -E "$expect" "$log")"
      passed=$((passed + 1))
    else
      miss "case $name: flush failed, but not with '$expect', see $log"
    fi
  done
  [ $((passed + failed)) -gt 0 ] || miss "no case for $case_level"
  finish
fi

case "$level" in
  mfp_plane)
    tb=tests/scan_flush_tb.sv
    top_module=scan_flush_tb
    netlists=("$plane_netlist")
    definitions=("$plane_chains")
    ;;
  mfp_top)
    tb=tests/scan_flush_top_tb.sv
    top_module=scan_flush_top_tb
    netlists=("$top_netlist" "$plane_netlist")
    definitions=("$top_chains" "$plane_chains")
    ;;
  *)
    echo "usage: $0 mfp_plane|mfp_top [CASE.awk] | cases"
    miss "level '$level' unknown"
    finish
    ;;
esac

out="$out_root/$level"
src="$out/src"
run="$out/run"
if [ -n "$case_file" ]; then
  run="$out/cases/$(basename "$case_file" .awk)"
fi
rm -rf "$run"
mkdir -p "$src" "$run"

for file in "${netlists[@]}" "${definitions[@]}" "$tb" ${case_file:+"$case_file"}; do
  [ -f "$file" ] || miss "$level: $file missing"
done
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || miss "$level: $tool not found"
done
[ -n "${FLOW_HOME:-}" ] || miss "$level: FLOW_HOME not set"
[ "$failed" -eq 0 ] || finish

# cell models from the kit's Liberty
# read_liberty leaves out every ICG, whose function is a statetable, so the
# clock gates get a latch model written here.
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    libraries+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz)
  done
  libraries+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib)
done
if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir ${libraries[*]}; write_verilog -noattr $src/cells.v" \
     > "$src/cells.log" 2>&1; then
  miss "$level: cell models from Liberty failed, see $src/cells.log"
  finish
fi
{
  for library in "${libraries[@]}"; do
    zcat -f "$library" | sed -n 's/^ *cell *( *"\{0,1\}\(ICG[A-Za-z0-9_]*\).*/\1/p'
  done
} | sort -u > "$src/icg.txt"
while read -r cell; do
  grep -q "^module $cell(" "$src/cells.v" && continue
  cat >> "$src/cells.v" <<EOF

module $cell(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
done < "$src/icg.txt"
if [ ! -s "$src/icg.txt" ]; then
  miss "$level: no ICG cell found in the Liberty files"
  finish
fi

# chain definitions, through the case if one is given
used=()
for index in "${!definitions[@]}"; do
  used+=("$run/definition_$index.txt")
  if [ -n "$case_file" ]; then
    awk -f "$case_file" "${definitions[$index]}" > "${used[$index]}" || miss "$level: case $case_file does not run"
  else
    cp "${definitions[$index]}" "${used[$index]}"
  fi
done
[ "$failed" -eq 0 ] || finish

# peeks and chain table
# The table is read at run time, so a case that only changes lengths or
# inversions reuses the build. Only the cell names go into the compiled peeks.
python3 - "$level" "$src/cells.v" "$src/peeks.svh" "$run/table.txt" "${netlists[@]}" "${used[@]}" <<'EOF'
import os
import re
import sys

level, models_path, peeks_path, table_path = sys.argv[1:5]
if level == "mfp_top":
    top_netlist, plane_netlist, top_definition, plane_definition = sys.argv[5:9]
else:
    plane_netlist, plane_definition = sys.argv[5:7]
    top_netlist = top_definition = None

errors = []
inconsistent = []

ports = {}
physical = {}
for match in re.finditer(r"^module (\w+)\(([^)]*)\);", open(models_path).read(), re.M):
    ports[match.group(1)] = {port.strip() for port in match.group(2).split(",")}
known = set(ports) | {"mfp_plane", "fakeram_256x64", "fakeregfile_64x64"}


def read_netlist(path, module):
    instances = {}
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        if line.startswith("module "):
            inside = re.match(r"module\s+(\w+)", line).group(1) == module
            continue
        if not inside:
            continue
        match = pattern.match(line)
        if not match:
            continue
        kind = match.group(1)
        if kind not in known:
            physical.setdefault(kind, True)
            physical[kind] &= bool(re.search(r"\(\s*\);", line))
        instances[match.group(2).lstrip("\\")] = kind
    if not instances:
        errors.append(f"{path}: no module {module} with known cells")
    return instances


def read_definition(path, expected_level, port_count):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "level" and len(fields) == 2:
                if fields[1] != expected_level:
                    errors.append(f"{where}: level {fields[1]}, expected {expected_level}")
            elif fields[0] == "inverting" and len(fields) == 2:
                int(fields[1])
            elif fields[0] == "chain" and len(fields) == 7:
                index, length, inverted = int(fields[1]), int(fields[5]), int(fields[6])
                scan_in = re.fullmatch(r"scan_in\[(\d+)\]", fields[2])
                scan_out = re.fullmatch(r"scan_out\[(\d+)\]", fields[3])
                if not scan_in or not scan_out:
                    raise ValueError("ports")
                if index in chains:
                    errors.append(f"{where}: chain {index} twice")
                current = chains[index] = dict(
                    index=index, scan_in=int(scan_in.group(1)), scan_out=int(scan_out.group(1)),
                    length=length, inverted=inverted, cells=[])
            elif fields[0] == "cell" and len(fields) == 4 and current is not None:
                position, held = int(fields[1]), int(fields[2])
                if position != len(current["cells"]) + 1:
                    errors.append(f"{where}: position {position} out of order")
                current["cells"].append((position, held, re.sub(r"\\(.)", r"\1", fields[3])))
            else:
                raise ValueError("form")
        except ValueError:
            errors.append(f"{where}: line not understood: {line.strip()}")
    for chain in chains.values():
        if chain["length"] != len(chain["cells"]):
            inconsistent.append(f"definition: chain {chain['index']} of {expected_level} has LENGTH "
                                f"{chain['length']} and lists {len(chain['cells'])} cells")
    for side in ("scan_in", "scan_out"):
        seen = sorted(chain[side] for chain in chains.values())
        if seen != list(range(port_count)):
            errors.append(f"{path}: {side} ports used {seen}, expected 0 to {port_count - 1}")
    return chains


plane_instances = read_netlist(plane_netlist, "mfp_plane")
plane_chains = read_definition(plane_definition, "mfp_plane", 10)
if level == "mfp_top":
    top_instances = read_netlist(top_netlist, "mfp_top")
    top_chains = read_definition(top_definition, "mfp_top", 6)
    copies = {}
    for name, kind in top_instances.items():
        if kind == "mfp_plane":
            copies[name] = kind
    if sorted(copies) != [f"u_plane{p}" for p in range(4)]:
        errors.append(f"{top_netlist}: partition instances {sorted(copies)}, expected u_plane0 to u_plane3")
    johnson = {}
    for name, kind in top_instances.items():
        match = re.match(r"u_test_ctrl[/.]johnson_q([01])\b", name)
        if match:
            johnson.setdefault(int(match.group(1)), []).append((name, kind))
    for bit in (0, 1):
        found = johnson.get(bit, [])
        if len(found) != 1 or not found[0][1].startswith("DFFHQN"):
            errors.append(f"{top_netlist}: Johnson flop q{bit}: {found}, expected one DFFHQN")

# Tap and filler cells have no Liberty function and no pins, so they get an
# empty model. Any other cell without a model stops the run.
for kind, empty in sorted(physical.items()):
    if not empty:
        errors.append(f"no model for {kind}")

# chains as seen at the level's ports: (prefix, instances, chain, port offset, phase)
groups = []
if level == "mfp_top":
    groups.append(("dut.", top_instances, top_chains, 0, 0))
    for p in range(4):
        groups.append((f"dut.u_plane{p}.", plane_instances, plane_chains, 6 + 10 * p, p))
else:
    groups.append(("dut.", plane_instances, plane_chains, 0, 0))


def reference(prefix, name, pin):
    return f"{prefix}\\{name} .{pin}"


# Cells take their peek slots in name order, so that a definition that only
# reorders cells, or changes lengths and inversions, builds the same peeks.
chain_lines = []
cells = []
for prefix, instances, chains, offset, phase in groups:
    for index in sorted(chains):
        chain = chains[index]
        chain_lines.append(f"{offset + chain['scan_in']} {offset + chain['scan_out']} {phase} "
                           f"{chain['length']} {chain['inverted']}")
        for position, held, name in chain["cells"]:
            kind = instances.get(name)
            if kind is None:
                errors.append(f"chain {index} cell {position}: {name} not in the {prefix}netlist")
                continue
            pins = ports.get(kind, set())
            if not {"SI", "SE", "CLK"} <= pins:
                errors.append(f"chain {index} cell {position}: {name} is a {kind}, not a scan flop")
                continue
            output = "~" + reference(prefix, name, "QN") if "QN" in pins else reference(prefix, name, "Q")
            cells.append((prefix + name, output, reference(prefix, name, "CLK"),
                          f"{offset + chain['scan_in']} {position} {held}", phase))
cells.sort()
cell_lines = [cell[3] for cell in cells]
held_peeks = [cell[1] for cell in cells]
clock_peeks = [cell[2] for cell in cells]
clock_lines = [f"{cell[4]} 0" for cell in cells]
if level == "mfp_top":
    for p in range(4):
        clock_peeks.append(f"dut.u_plane{p}.clk")
        clock_lines.append(f"{p} 1")

for line in errors[:40]:
    print(line)
if len(errors) > 40:
    print(f"... and {len(errors) - 40} more")
if errors:
    sys.exit(1)

with open(peeks_path, "w") as peeks:
    peeks.write(f"localparam int CELLS = {len(held_peeks)};\n")
    peeks.write(f"localparam int CLOCK_PEEKS = {len(clock_peeks)};\n\n")
    peeks.write("wire [CELLS-1:0] cell_held;\n")
    peeks.write("wire [CLOCK_PEEKS-1:0] clock_peek;\n\n")
    for slot, peek in enumerate(held_peeks):
        peeks.write(f"assign cell_held[{slot}] = {peek};\n")
    for slot, peek in enumerate(clock_peeks):
        peeks.write(f"assign clock_peek[{slot}] = {peek};\n")
    if level == "mfp_top":
        q0 = reference("dut.", johnson[0][0][0], "IQN")
        q1 = reference("dut.", johnson[1][0][0], "IQN")
        peeks.write("\ntask automatic johnson_deposit(input logic [1:0] state);\n")
        peeks.write(f"  {q0} = state[0];\n  {q1} = state[1];\nendtask\n")
        peeks.write(f"\nwire [1:0] johnson_state = {{{q1}, {q0}}};\n")

with open(os.path.join(os.path.dirname(peeks_path), "physical.v"), "w") as models:
    for kind in sorted(physical):
        models.write(f"module {kind}; endmodule\n")

with open(table_path, "w") as table:
    table.write(f"{len(chain_lines)} {len(cell_lines)} {len(clock_lines)}\n")
    table.write("\n".join(chain_lines + cell_lines + clock_lines) + "\n")

print(f"{level}: {len(chain_lines)} chains, {len(cell_lines)} cells, {len(clock_lines)} clock peeks")
for line in inconsistent:
    print(line)
sys.exit(2 if inconsistent else 0)
EOF
status=$?
if [ "$status" -eq 2 ]; then
  miss "$level: chain definition not consistent"
elif [ "$status" -ne 0 ]; then
  miss "$level: chain definition or netlist not usable"
  finish
fi

# build
# A build is reused while its sources are unchanged, which they are for
# every case that keeps the cell list.
sources=("$tb" "$src/cells.v" "$src/physical.v" "$src/peeks.svh" macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv "${netlists[@]}")
stamp=$(cat "${sources[@]}" | sha1sum | cut -d' ' -f1)
binary="$out/obj/$top_module"
if [ ! -x "$binary" ] || [ "$(cat "$out/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/obj" "$out/stamp"
  start=$(date +%s)
  if ! timeout 7200 verilator --binary --timing -j "$jobs" --top-module "$top_module" \
       --x-initial unique --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY \
       --Mdir "$out/obj" -o "$top_module" -I"$src" \
       "$tb" "${netlists[@]}" "$src/cells.v" "$src/physical.v" macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv \
       > "$out/build.log" 2>&1; then
    miss "$level: build failed, see $out/build.log"
    finish
  fi
  echo "$stamp" > "$out/stamp"
  echo "$level: built in $(( $(date +%s) - start )) s"
fi

# runs
if [ "$level" = mfp_top ]; then
  runs=("0 1" "1 2" "2 3" "3 4")
else
  runs=()
  for seed in ${SCAN_FLUSH_SEEDS:-1 2}; do
    runs+=("0 $seed")
  done
fi
for entry in "${runs[@]}"; do
  read -r start_state seed <<< "$entry"
  log="$run/seed_$seed.log"
  start=$(date +%s%N)
  timeout 1800 "$binary" +table="$run/table.txt" +johnson_start="$start_state" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds="$((milliseconds / 1000)).$((milliseconds % 1000 / 100)) s"
  summary=$(grep -m1 -E "^SCAN-FLUSH (PASS|FAIL)" "$log")
  if [ "$status" -eq 0 ] && [[ "$summary" == "SCAN-FLUSH PASS"* ]]; then
    echo "PASS ${summary#SCAN-FLUSH PASS }, $seconds"
    passed=$((passed + 1))
  else
    grep -m20 "mismatch" "$log"
    summary=${summary#SCAN-FLUSH FAIL }
    miss "${summary:-$level seed $seed: no result (exit $status)}, $seconds, see $log"
  fi
done
finish
