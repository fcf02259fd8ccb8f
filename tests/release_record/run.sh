#!/usr/bin/env bash
# scripts/release_record.py on stand-in builds of small GDS files and database files
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
if ! "$python" -c "import klayout.db" 2> /dev/null; then
  echo "FAIL: $python has no klayout module (set PYTHON_EXE to the interpreter that has it)"
  echo "release_record: 0 passed, 1 failed"
  exit 1
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

pass() { echo "ok: $*"; passed=$((passed + 1)); }
fail() { echo "FAIL: $*"; failed=$((failed + 1)); }

slice_results() { echo "$scratch/$1/flow/search_slice/results/ihp-sg13g2/search_slice"; }
chip_results() { echo "$scratch/$1/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip"; }
slice_log() { echo "$scratch/$1/flow/search_slice/logs/ihp-sg13g2/search_slice/base/2_1_floorplan.log"; }

flip_byte() {
  "$python" -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[100] ^= 0x01; open(sys.argv[1], 'wb').write(data)" "$1"
}

# Cases run three at a time in the background, each on a build of its own, because every run
# asks each tool for its version (about a second) and the cases in a row would take ten.
start() {
  local case=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do wait -n; done
  ( "$python" scripts/release_record.py "$@" > "$scratch/$case.out" 2>&1; echo $? > "$scratch/$case.exit" ) &
}

finish() {
  local case=$1 want=$2 got
  got=$(cat "$scratch/$case.exit")
  if [ "$got" -eq "$want" ]; then
    pass "$case: exit $want"
  else
    fail "$case: exit $got, wanted $want"
    cat "$scratch/$case.out"
  fi
}

names() {
  local case=$1 line
  shift
  for line in "$@"; do
    if grep -qxF -- "$line" "$scratch/$case.out"; then
      pass "$case: names '$line'"
    else
      fail "$case: no line '$line'"
      cat "$scratch/$case.out"
    fi
  done
}

count_differs() {
  local case=$1 want=$2 got
  got=$(grep -c '^differs: ' "$scratch/$case.out")
  if [ "$got" -eq "$want" ]; then pass "$case: $want differing lines"; else fail "$case: $got differing lines, wanted $want"; fi
}

# three variants of one small layout
for variant in plain reordered spoiled; do
  if ! "$python" tests/cases/release_record/make_gds.py "$scratch/$variant.gds" $variant > "$scratch/gds.log" 2>&1; then
    fail "the $variant GDS was not written"
    cat "$scratch/gds.log"
  fi
done
if cmp -s "$scratch/plain.gds" "$scratch/reordered.gds"; then
  fail "the plain and reordered GDS files are equal byte for byte, so the case proves nothing"
else
  pass "the plain and reordered GDS files differ byte for byte"
fi

# stand-in build of both levels
slice=$(slice_results released)
chip=$(chip_results released)
mkdir -p "$slice/base" "$chip/base" "$chip/eco" "$chip/eco1" "$chip/eco2"
for level in search_slice peafowl_chip; do
  mkdir -p "$scratch/released/flow/$level/logs/ihp-sg13g2/$level/base"
  echo "[INFO ORD-0030] Using 8 thread(s)." > "$scratch/released/flow/$level/logs/ihp-sg13g2/$level/base/2_1_floorplan.log"
done
chip_eco1_log=flow/peafowl_chip/logs/ihp-sg13g2/peafowl_chip/eco1/6_report.log
chip_eco2_log=flow/peafowl_chip/logs/ihp-sg13g2/peafowl_chip/eco2/6_report.log
for log in $chip_eco1_log $chip_eco2_log; do
  mkdir -p "$(dirname "$scratch/released/$log")"
  echo "[INFO ORD-0030] Using 8 thread(s)." > "$scratch/released/$log"
done
for database in "$slice/base/6_final.odb" "$chip/base/6_final.odb" "$chip/eco/6_final.odb" "$chip/eco1/6_final.odb" \
    "$chip/eco2/6_final.odb"; do
  "$python" -c "import sys; open(sys.argv[1], 'wb').write(bytes(range(256)) * 16 + sys.argv[1].encode())" "$database"
done
layouts="base/6_final.gds base/6_final_filled.gds"
chip_layouts="eco/6_final.gds eco/6_final_sealed.gds eco1/6_final.gds eco1/6_final_sealed.gds eco2/6_final.gds
  eco2/6_final_sealed.gds"
for layout in $layouts; do cp "$scratch/plain.gds" "$slice/$layout"; done
for layout in $chip_layouts; do cp "$scratch/plain.gds" "$chip/$layout"; done

# stand-in work tree of the release commit, for the source lines of release 1.3
sources=$scratch/sources
mkdir -p "$sources/signoff" "$sources/tb" "$sources/eco"
echo 'include = "signoff/peafowl_chip.limits.toml"' > "$sources/signoff/peafowl_chip.toml"
echo 'kind = "block"' > "$sources/signoff/peafowl_chip.limits.toml"
echo "gold_polynomials  the pair is this design's own" > "$sources/signoff/pending"
echo "module peafowl_tb; endmodule" > "$sources/tb/peafowl_tb.sv"
echo "module peafowl_spi_host; endmodule" > "$sources/tb/peafowl_spi_host.sv"
echo "--- a/tb/peafowl_tb.sv" > "$sources/eco/tb.patch"
echo "--- a/tb/peafowl_tb.sv" > "$sources/eco/tb_1.3.patch"
echo "--- a/rtl/irq_ctrl.sv" > "$sources/eco/rtl_1.3.patch"

# records of releases 1.1, 1.2 and 1.3 from one build
record=$scratch/case.record
record_1_2=$scratch/case_1_2.record
record_1_3=$scratch/case_1_3.record
start write write --build "$scratch/released" --run "test case" --out "$record"
start write_1_2 write --build "$scratch/released" --release 1.2 --run "test case" --out "$record_1_2"
start write_1_3 write --build "$scratch/released" --release 1.3 --sources "$sources" --run "test case" --out "$record_1_3"
start write_1_3_no_sources write --build "$scratch/released" --release 1.3 --run "test case" \
  --out "$scratch/no_sources.record"
wait
finish write 0
finish write_1_2 0
finish write_1_3 0
finish write_1_3_no_sources 2
names write_1_3_no_sources "release_record: release 1.3's record holds its sources; give --sources"
[ -e "$scratch/no_sources.record" ] && fail "write_1_3_no_sources: a record was written" \
  || pass "write_1_3_no_sources: no record written"
if grep -q " eco1/" "$record"; then
  fail "the release 1.1 record holds a line of release 1.2's top"
else
  pass "the release 1.1 record holds no line of release 1.2's top"
fi
if grep -qxF "release = 1.2" "$record_1_2" \
   && grep -q "^peafowl_chip eco1/6_final.odb = " "$record_1_2" \
   && grep -q "^peafowl_chip eco1/6_final_sealed.gds layer 10/0 = 3 shapes, sha256 " "$record_1_2" \
   && [ "$(grep -v -e '^#' -e '^release = ' "$record" | sort)" \
        = "$(grep -v -e '^#' -e '^release = ' -e ' eco1/' "$record_1_2" | sort)" ]; then
  pass "the release 1.2 record holds release 1.1's lines and the eco1 database and GDS"
else
  fail "the release 1.2 record is not release 1.1's lines with the eco1 files"
  cat "$record_1_2"
fi
if grep -qxF "release = 1.3" "$record_1_3" \
   && grep -q "^peafowl_chip eco2/6_final.odb = " "$record_1_3" \
   && grep -q "^peafowl_chip eco2/6_final_sealed.gds layer 10/0 = 3 shapes, sha256 " "$record_1_3" \
   && [ "$(grep -v -e '^#' -e '^release = ' "$record_1_2" | sort)" \
        = "$(grep -v -e '^#' -e '^release = ' -e ' eco2/' -e '^source ' "$record_1_3" | sort)" ]; then
  pass "the release 1.3 record holds release 1.2's lines and the eco2 database and GDS"
else
  fail "the release 1.3 record is not release 1.2's lines with the eco2 files and source lines"
  cat "$record_1_3"
fi
# every bench file, configuration, limits file and bench patch, and no RTL patch
source_keys=$(grep '^source ' "$record_1_3" | sed 's/ = .*//' | tr '\n' ' ')
if [ "$source_keys" = "source signoff/peafowl_chip.limits.toml source signoff/peafowl_chip.toml source signoff/pending \
source eco/tb.patch source eco/tb_1.3.patch source tb/ " ] && grep -q "^source tb/ = 2 files, sha256 " "$record_1_3"; then
  pass "the release 1.3 record holds the source lines of the stand-in tree"
else
  fail "the release 1.3 record's source lines are: $source_keys"
fi
if grep -qxF "search_slice flow threads = 8" "$record" \
   && grep -q "^peafowl_chip eco/6_final_sealed.gds layer 10/0 = 3 shapes, sha256 " "$record"; then
  pass "the record holds the thread count and the Metal2 line"
else
  fail "the record misses the thread count or the Metal2 line"
  cat "$record"
fi

for case in reordered spoiled slice_alone tools missing spoiled_1_2 threads_1_2 no_eco1 spoiled_1_3; do
  cp -r "$scratch/released" "$scratch/$case"
done

# same geometry in another order, with other dates
for layout in $layouts; do cp "$scratch/reordered.gds" "$(slice_results reordered)/$layout"; done
for layout in $chip_layouts; do cp "$scratch/reordered.gds" "$(chip_results reordered)/$layout"; done
start reordered check --build "$scratch/reordered" --record "$record"

# one shape moved by a database unit, one database byte flipped
cp "$scratch/spoiled.gds" "$(slice_results spoiled)/base/6_final.gds"
flip_byte "$(chip_results spoiled)/eco/6_final.odb"
start spoiled check --build "$scratch/spoiled" --record "$record"

# the slice checked alone passes while the top's database is spoiled
flip_byte "$(chip_results slice_alone)/eco/6_final.odb"
start slice_alone check --build "$scratch/slice_alone" --record "$record" --levels search_slice

# a tool version and the thread count changed
sed 's/^tool yosys = .*/tool yosys = Yosys 0.0/' "$record" > "$scratch/tools.record"
echo "[INFO ORD-0030] Using 4 thread(s)." >> "$(slice_log tools)"
start tools check --build "$scratch/tools" --record "$scratch/tools.record" --levels search_slice

# a database and a GDS missing, a GDS truncated
rm "$(slice_results missing)/base/6_final.odb" "$(chip_results missing)/eco/6_final.gds"
head -c 300 "$scratch/plain.gds" > "$(slice_results missing)/base/6_final_filled.gds"
start missing check --build "$scratch/missing" --record "$record"

# release 1.2: its database spoiled, its thread count changed, its results missing, and a
# record checked as the wrong release
flip_byte "$(chip_results spoiled_1_2)/eco1/6_final.odb"
start spoiled_1_2 check --build "$scratch/spoiled_1_2" --record "$record_1_2"
start spoiled_1_2_as_1_1 check --build "$scratch/spoiled_1_2" --record "$record"
echo "[INFO ORD-0030] Using 4 thread(s)." >> "$scratch/threads_1_2/$chip_eco1_log"
start threads_1_2 check --build "$scratch/threads_1_2" --record "$record_1_2" --levels peafowl_chip
start threads_1_2_as_1_1 check --build "$scratch/threads_1_2" --record "$record" --levels peafowl_chip
rm -r "$(chip_results no_eco1)/eco1"
start no_eco1 check --build "$scratch/no_eco1" --record "$record_1_2" --levels peafowl_chip
start wrong_release check --build "$scratch/released" --record "$record_1_2" --release 1.1
sed 's/^release = 1.2$/release = 1.9/' "$record_1_2" > "$scratch/unknown_release.record"
start unknown_release check --build "$scratch/released" --record "$scratch/unknown_release.record"

# release 1.3: its record checked with the sources it was written from, with a bench file
# changed, with no sources given, and on a build whose eco2 database is spoiled
start sources_1_3 check --build "$scratch/released" --record "$record_1_3" --sources "$sources"
cp -r "$sources" "$scratch/bench_changed"
echo "// one line more" >> "$scratch/bench_changed/tb/peafowl_spi_host.sv"
start bench_changed_1_3 check --build "$scratch/released" --record "$record_1_3" --sources "$scratch/bench_changed"
start no_sources_1_3 check --build "$scratch/released" --record "$record_1_3"
flip_byte "$(chip_results spoiled_1_3)/eco2/6_final.odb"
start spoiled_1_3 check --build "$scratch/spoiled_1_3" --record "$record_1_3" --sources "$sources"

# a record line that is not 'key = value', and no record at all
{ cat "$record"; echo "search_slice base/6_final.odb sha256 0"; } > "$scratch/unparsed.record"
start unparsed check --build "$scratch/released" --record "$scratch/unparsed.record"
start no_record check --build "$scratch/released" --record "$scratch/none.record"
wait

finish reordered 0
finish spoiled 1
names spoiled "differs: search_slice base/6_final.gds layer 10/0" "differs: peafowl_chip eco/6_final.odb"
count_differs spoiled 2
finish slice_alone 0
finish tools 1
names tools "differs: tool yosys" "differs: search_slice flow threads"
count_differs tools 2
finish missing 2
names missing "cannot check: search_slice base/6_final.odb: missing: $(slice_results missing)/base/6_final.odb" \
  "cannot check: peafowl_chip eco/6_final.gds: missing: $(chip_results missing)/eco/6_final.gds" \
  "release_record: CHECK INCOMPLETE"
grep -q "^cannot check: search_slice base/6_final_filled.gds: unreadable: " "$scratch/missing.out" \
  && pass "missing: names the truncated GDS" || fail "missing: the truncated GDS is not named"
finish unparsed 2
finish no_record 2
finish spoiled_1_2 1
names spoiled_1_2 "differs: peafowl_chip eco1/6_final.odb"
count_differs spoiled_1_2 1
finish spoiled_1_2_as_1_1 0
finish threads_1_2 1
names threads_1_2 "differs: peafowl_chip flow threads"
count_differs threads_1_2 1
finish threads_1_2_as_1_1 0
finish no_eco1 2
names no_eco1 "cannot check: peafowl_chip eco1/6_final.odb: missing: $(chip_results no_eco1)/eco1/6_final.odb"
finish wrong_release 2
names wrong_release "release_record: $record_1_2 records release 1.2, not 1.1"
finish unknown_release 2
finish sources_1_3 0
names sources_1_3 "release_record: CHECK PASSED"
finish bench_changed_1_3 1
names bench_changed_1_3 "differs: source tb/" "release_record: CHECK FAILED"
count_differs bench_changed_1_3 1
finish no_sources_1_3 2
names no_sources_1_3 "cannot check: source: no --sources given: the commit's limits, bench and pending list are not read" \
  "release_record: CHECK INCOMPLETE"
finish spoiled_1_3 1
names spoiled_1_3 "differs: peafowl_chip eco2/6_final.odb" "release_record: CHECK FAILED"
count_differs spoiled_1_3 1

echo "release_record: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
