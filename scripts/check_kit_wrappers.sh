#!/usr/bin/env bash
# Checks that the sky130 and IHP wrappers match and that kit cells stay behind them.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# Print one normalized port per line, or fail on anything that is not a port.
port_list() {
  local file=$1
  local header
  header=$(sed -e 's://.*$::' "$file" | tr '\n' ' ' | sed -n 's/.*\bmodule[[:space:]]\+\([A-Za-z0-9_]\+\)[[:space:]]*(\([^;]*\));.*/\1 (\2/p')
  if [ -z "$header" ]; then
    echo "UNPARSED module header"
    return
  fi
  echo "module ${header%% (*}"
  echo "${header#* (}" | sed 's/)[[:space:]]*$//' | tr ',' '\n' | sed -e 's/[[:space:]]\+/ /g' -e 's/^ //' -e 's/ $//' |
    while read -r port; do
      if [[ "$port" =~ ^(input|output)\ logic\ (\[[0-9]+:[0-9]+\]\ )?[a-z][a-z0-9_]*$ ]]; then
        echo "$port"
      else
        echo "UNPARSED $port"
      fi
    done
}

# SAME FILE NAMES
for kit in sky130 ihp; do
  if [ ! -d "rtl/$kit" ]; then
    fail "rtl/$kit is missing"
  fi
done
sky130_files=$(cd rtl/sky130 2>/dev/null && ls)
ihp_files=$(cd rtl/ihp 2>/dev/null && ls)
if [ "$sky130_files" != "$ihp_files" ]; then
  fail "rtl/sky130 and rtl/ihp hold different files"
  diff <(echo "$sky130_files") <(echo "$ihp_files")
fi
if [ "$(echo "$sky130_files" | grep -c '\.sv$')" -lt 3 ]; then
  fail "fewer than three wrappers in rtl/sky130"
fi

# SAME PORT LISTS
for file in $sky130_files; do
  [ -f "rtl/ihp/$file" ] || continue
  sky130_ports=$(port_list "rtl/sky130/$file")
  ihp_ports=$(port_list "rtl/ihp/$file")
  if echo "$sky130_ports$ihp_ports" | grep -q UNPARSED; then
    fail "$file: port list not understood"
    echo "$sky130_ports$ihp_ports" | grep UNPARSED
  elif [ "$sky130_ports" != "$ihp_ports" ]; then
    fail "$file: port lists differ between the kits"
    diff <(echo "$sky130_ports") <(echo "$ihp_ports")
  fi
  if [ "$(echo "$sky130_ports" | head -1)" != "module ${file%.sv}" ]; then
    fail "$file: module name differs from the file name"
  fi
done

# KIT NAMES OUTSIDE THE WRAPPERS
# Behavioural models of the kit's macros and cells in tb/models carry their names.
kit_pattern='sky130_fd_sc_[a-z0-9]+__|sky130_sram_[0-9a-z_]+|sg13g2_[a-z0-9]+_[0-9]|RM_IHPSG13_'
sources=$(find rtl tb -type f \( -name '*.sv' -o -name '*.v' -o -name '*.svh' -o -name '*.vh' \) \
  -not -path 'rtl/sky130/*' -not -path 'rtl/ihp/*' -not -path 'tb/models/*' | sort)
if [ -z "$sources" ]; then
  fail "no RTL or testbench sources found"
fi
for file in $sources; do
  if grep -nE "$kit_pattern" "$file"; then
    fail "$file names a kit cell or macro"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "check_kit_wrappers: $failures failure(s)"
  exit 1
fi
echo "check_kit_wrappers: PASS ($(echo "$sky130_files" | wc -w) wrappers, $(echo "$sources" | wc -w) sources)"
