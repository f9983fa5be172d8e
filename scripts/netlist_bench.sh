#!/bin/bash
# Bench run on a routed partition netlist
set -u

fail() {
  echo "FAIL  $*"
  echo "${verdict_on_error:-NETLIST BENCH FAIL}"
  exit 1
}

phase=${1:-}
[ -n "$phase" ] || fail "usage: netlist_bench.sh cells MODELS LIBERTY..., or run WORK_DIR NETLIST EXPECTED"

case $phase in
  # Write the cell models from the kit's Liberty
  cells)
    models=${2:-}
    shift 2
    liberty="$*"
    [ -n "$models" ] && [ -n "$liberty" ] || fail "usage: netlist_bench.sh cells MODELS LIBERTY..."
    for file in $liberty; do
      [ -s "$file" ] || fail "missing $file"
    done
    command -v yosys >/dev/null || fail "yosys is not on PATH"
    mkdir -p "$(dirname "$models")"

    echo "netlist-bench: reading $(echo $liberty | wc -w) Liberty files into cell models"
    script=""
    for file in $liberty; do
      script="$script read_liberty -ignore_miss_func $file;"
    done
    yosys -q -l "$models.log" -p "$script write_verilog -noattr $models.tmp" > /dev/null 2>&1 \
      || fail "Yosys could not read the Liberty, see $models.log"

    # Add the clock gates, which read_liberty leaves out
    # Their Liberty gives them only a state table: a latch on ENA or SE that is open while CLK is
    # low, and GCLK = CLK & IQ. Each gate must have exactly those pins.
    gates=$(zcat -f $liberty | awk '
      /^ *cell *\(/ { gsub(/[()]/, " "); cell = $2; pins[cell] = "" }
      /^ *pin *\(/ { gsub(/[()]/, " "); pins[cell] = pins[cell] " " $2 }
      /clock_gating_integrated_cell *: *"?latch_posedge_precontrol/ { gate[cell] = 1 }
      END { for (cell in gate) print cell ":" pins[cell] }' | sort)
    [ -n "$gates" ] || fail "no clock gate in the Liberty"
    while IFS=: read -r gate pins; do
      pins=$(echo $pins | tr ' ' '\n' | sort | tr '\n' ' ')
      [ "$pins" = "CLK ENA GCLK IQ SE " ] || fail "clock gate $gate has the pins $pins"
      printf 'module %s (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg IQ;\n\n' "$gate"
      printf '  always @*\n    if (!CLK) IQ = ENA | SE;\n\n  assign GCLK = CLK & IQ;\nendmodule\n\n'
    done <<< "$gates" >> "$models.tmp"

    missing=$(grep 'with missing function' "$models.log" | awk '{ print $3 }' | sort -u)
    added=$(echo "$gates" | cut -d: -f1 | sort -u)
    unmodelled=$(comm -23 <(echo "$missing") <(echo "$added") | tr '\n' ' ')
    [ -z "$unmodelled" ] || echo "netlist-bench: note: no model for $unmodelled"
    echo "netlist-bench: $(grep -c '^module' "$models.tmp") cell models, $(echo "$added" | wc -l) of them clock gates"
    mv "$models.tmp" "$models"
    ;;

  # Build the bench around a partition netlist and run it
  # The top, the SRAM models and the package come from NETLIST_BENCH_RTL, the cells from
  # NETLIST_BENCH_CELLS, the runs from NETLIST_BENCH_RUNS, one line of plusargs each. EXPECTED is
  # pass, which also compares every run's figures with its log in NETLIST_BENCH_REFERENCE, or a line
  # that the only run must print when it fails.
  run)
    work=${2:-}
    netlist=${3:-}
    expected=${4:-}
    [ -n "$work" ] && [ -n "$netlist" ] && [ -n "$expected" ] || fail "usage: netlist_bench.sh run WORK_DIR NETLIST EXPECTED"
    rtl=${NETLIST_BENCH_RTL:-}
    cells=${NETLIST_BENCH_CELLS:-}
    seconds=${NETLIST_BENCH_SECONDS:-600}
    [ "$expected" = "pass" ] || verdict_on_error="CASE FAIL: the run that must fail could not be judged"
    [ -s "$netlist" ] || fail "no netlist $netlist"
    [ -s "$cells" ] || fail "no cell models $cells"
    [ -d "$rtl/top" ] || fail "no RTL folder $rtl"
    grep -q '^module mshr_bank ' "$netlist" || fail "$netlist holds no module mshr_bank"
    command -v verilator >/dev/null || fail "verilator is not on PATH"

    cells_used=$(grep -cE '^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "$netlist")
    flops=$(grep -cE '^ SDF[A-Za-z0-9_]* ' "$netlist")
    sources="$(ls "$rtl"/models/*.sv) $rtl/mshr_pkg.sv $(ls "$rtl"/common/*.sv "$rtl"/top/*.sv)"
    inputs="$cells $sources $netlist $(echo ${NETLIST_BENCH_BENCH:-} | tr ' ' '\n' | grep -v '^-')"
    for file in $inputs; do
      [ -s "$file" ] || fail "missing $file"
    done
    echo "netlist-bench: $netlist, $cells_used cells, $flops scan flops, in every bank"
    echo "netlist-bench: top and SRAM models from $rtl"

    # Build when the command or one of its inputs has changed
    mkdir -p "$work"
    command="${NETLIST_BENCH_VERILATOR:-} --Mdir $work/obj --top-module ${NETLIST_BENCH_TOP:-} -o bench \
      $cells $sources $netlist ${NETLIST_BENCH_BENCH:-}"
    command=$(echo $command)
    rebuild=0
    [ -x "$work/obj/bench" ] || rebuild=1
    [ "$command" = "$(cat "$work/build.cmd" 2>/dev/null)" ] || rebuild=1
    for file in $inputs; do
      [ "$file" -nt "$work/obj/bench" ] && rebuild=1
    done
    if [ $rebuild -eq 1 ]; then
      rm -rf "$work/obj" "$work/build.cmd"
      echo "netlist-bench: building the bench with Verilator, log in $work/build.log"
      start=$(date +%s)
      $command > "$work/build.log" 2>&1 || { grep -v '^%Warning\|^ ' "$work/build.log" | tail -n 20; \
        fail "Verilator could not build the bench, see $work/build.log"; }
      [ -x "$work/obj/bench" ] || fail "Verilator wrote no bench binary, see $work/build.log"
      echo "$command" > "$work/build.cmd"
      echo "netlist-bench: built in $(( $(date +%s) - start )) s"
    else
      echo "netlist-bench: the bench in $work/obj is up to date"
    fi

    # Run each listed run, every one in its own log
    runs=${NETLIST_BENCH_RUNS:-}
    period=${NETLIST_BENCH_PERIOD:-}
    [ -n "$runs" ] || fail "no runs in NETLIST_BENCH_RUNS"
    [ -n "$period" ] || fail "no clock period in NETLIST_BENCH_PERIOD"
    [ "$expected" = "pass" ] || [ $(echo "$runs" | wc -l) -eq 1 ] || fail "a run that must fail is judged alone"
    reference=${NETLIST_BENCH_REFERENCE:-}
    if [ "$expected" = "pass" ]; then
      [ -d "$reference" ] || fail "no folder of RTL logs $reference"
      echo "netlist-bench: $(echo "$runs" | wc -l) runs with +verilator+seed+1 +period_ns=$period, time-out $seconds s each"
      echo "netlist-bench: figures compared with the RTL logs in $reference"
    fi
    failed=0
    count=0
    table=""
    while IFS= read -r args; do
      count=$((count + 1))
      name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
      log=$work/run.$name.log
      plusargs="+verilator+seed+1 $args +period_ns=$period"
      [ "$expected" = "pass" ] || echo "netlist-bench: running $plusargs, time-out $seconds s"
      start=$(date +%s.%N)
      timeout "$seconds" "$work/obj/bench" $plusargs > "$log" 2>&1
      status=$?
      run_seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
      last=$(grep -v '^- \|^$' "$log" | tail -n 1)
      [ $status -eq 124 ] && last="stopped at the time-out of $seconds s"

      # Leave a run that must fail to the verdict below
      if [ "$expected" != "pass" ]; then
        [ $status -eq 124 ] && fail "$name $last, see $log"
        echo "netlist-bench: $name ended after $run_seconds s with status $status, log in $log"
        continue
      fi

      # Take the run's verdict, then its figures against the RTL's
      figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' | sed 's/ $//')
      reference_log=$reference/run.$name.log
      reference_last=$(grep -v '^- \|^$' "$reference_log" 2>/dev/null | tail -n 1)
      reference_figures=$(grep '^FIGURE' "$reference_log" 2>/dev/null | cut -d' ' -f2- | tr '\n' ' ' | sed 's/ $//')
      reference_seconds=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$reference_log" 2>/dev/null)
      if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
        verdict=PASS
      else
        verdict=FAIL
      fi
      if [ ! -s "$reference_log" ]; then
        compared="no RTL log"
      elif [ "$reference_last" != "BENCH PASS" ]; then
        compared="RTL log without BENCH PASS"
      elif [ -z "$reference_figures" ]; then
        compared="no RTL figures"
      elif [ "$(head -n 1 "$log")" != "$(head -n 1 "$reference_log")" ]; then
        compared="another run on the RTL"
      elif [ "$figures" != "$reference_figures" ]; then
        compared="differ"
      else
        compared="equal"
      fi

      # Report the run
      if [ $verdict = PASS ] && [ "$compared" = "equal" ]; then
        printf 'PASS  %-24s %6s s  %s\n' "$name" "$run_seconds" "$figures"
      else
        failed=$((failed + 1))
        [ $verdict = PASS ] && reason="figures: $compared" || reason=$last
        printf 'FAIL  %-24s %6s s  %s\n' "$name" "$run_seconds" "$reason"
        grep '^ERROR\|%Error' "$log" | head -n 5 | sed 's/^/      /'
        [ "$compared" = "differ" ] && printf '      netlist  %s\n      RTL      %s\n' "$figures" "$reference_figures"
        [ "$compared" = "another run on the RTL" ] && printf '      netlist  %s\n      RTL      %s\n' \
          "$(head -n 1 "$log")" "$(head -n 1 "$reference_log")"
      fi
      [ -n "$reference_seconds" ] && reference_seconds=$(printf '%.1f' "$reference_seconds")
      table=$table$(printf '%-24s %-6s %-26s %9s %6s  %s' "$name" "$verdict" "$compared" "$run_seconds" \
        "${reference_seconds:--}" "$figures")$'\n'
    done <<< "$runs"

    if [ "$expected" = "pass" ]; then
      echo
      echo "netlist-bench: $netlist against the RTL logs in $reference"
      printf '%-24s %-6s %-26s %9s %6s  %s\n' "run" "bench" "figures against the RTL" "netlist s" "RTL s" "figures on the netlist"
      printf '%s' "$table"
      echo "$((count - failed)) of $count runs passed with the RTL's figures, logs in $work"
      [ $failed -eq 0 ] && [ $count -gt 0 ] && { echo "NETLIST BENCH PASS"; exit 0; }
      echo "NETLIST BENCH FAIL"
      exit 1
    fi

    # A run that must fail has to end in the bench's own verdict with the expected line
    if [ "$last" = "BENCH PASS" ]; then
      echo "CASE FAIL: $name passed on $netlist, it must fail"
      exit 1
    fi
    if [ "${last#BENCH FAIL}" = "$last" ] || grep -q '%Error' "$log"; then
      grep '%Error' "$log" | head -n 3 | sed 's/^/      /'
      echo "CASE FAIL: $name stopped without the bench's verdict: $last"
      exit 1
    fi
    if ! grep -q -- "$expected" "$log"; then
      grep '^ERROR' "$log" | head -n 3 | sed 's/^/      /'
      echo "CASE FAIL: $name failed without \"$expected\": $last"
      exit 1
    fi
    echo "FAIL  $name, as it must: $last, $(grep -c -- "$expected" "$log") with \"$expected\""
    grep '^ERROR' "$log" | head -n 3 | sed 's/^/      /'
    echo "CASE PASS: $name fails on $netlist"
    ;;

  *)
    fail "unknown phase $phase, cells or run wanted"
    ;;
esac
