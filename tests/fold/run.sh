#!/usr/bin/env bash
# Cases of scripts/fold_check.sh on scratch copies of the fold commit's rtl/ and tb/
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# the commit that wrote releases 1.2 and 1.3 into the RTL; later commits mend the function
fold=a1d78b2
mkdir -p "$scratch/fold"
git archive $fold rtl tb | tar -x -C "$scratch/fold" || { echo "FAIL: no rtl/ and tb/ of commit $fold"; exit 1; }

# copy NAME: the fold commit's rtl/ and tb/ in a folder of its own
copy() {
  mkdir -p "$scratch/$1"
  cp -r "$scratch/fold/rtl" "$scratch/fold/tb" "$scratch/$1/"
}

# edit NAME FILE SED: one change, which must take
edit() {
  local name=$1 file=$2 script=$3
  cp "$scratch/$name/$file" "$scratch/$name.before"
  sed -i "$script" "$scratch/$name/$file"
  if cmp -s "$scratch/$name.before" "$scratch/$name/$file"; then
    echo "FAIL: $name: '$script' changed nothing in $file"
    failed=$((failed + 1))
  fi
}

# expect NAME EXIT [LINE...]: the check's exit and lines that it must print
expect() {
  local name=$1 want=$2 got line
  shift 2
  got=$(cat "$scratch/$name.exit")
  if [ "$got" -eq "$want" ]; then
    echo "ok: $name: exit $want"
    passed=$((passed + 1))
  else
    echo "FAIL: $name: exit $got, wanted $want"
    cat "$scratch/$name.out"
    failed=$((failed + 1))
  fi
  for line in "$@"; do
    if grep -qF -- "$line" "$scratch/$name.out"; then
      echo "ok: $name: prints '$line'"
      passed=$((passed + 1))
    else
      echo "FAIL: $name: prints no '$line'"
      failed=$((failed + 1))
    fi
  done
}

run() {
  local name=$1
  shift
  ( "$@" > "$scratch/$name.out" 2>&1; echo $? > "$scratch/$name.exit" ) &
}

# inputs
copy head
copy comments
edit comments rtl/irq_ctrl.sv '1i // a comment line and a blank line added\n'
edit comments tb/peafowl_tb.sv 's|^\(  localparam logic \[31:0\] ID_VALUE\)|  // the ID of the release 2.0 base\n\1|'
copy extra_line
edit extra_line rtl/irq_ctrl.sv "s/irq_hold <= 4'd15;/irq_hold <= 4'd14;/"
copy old_id
edit old_id rtl/reg_file.sv "s/CHIP_ID = 32'h5046_0200;/CHIP_ID = 32'h5046_0102;/"
copy trailing_comment
edit trailing_comment rtl/reg_file.sv "s/CHIP_ID = 32'h5046_0200;/CHIP_ID = 32'h5046_0200;  \/\/ release 2.0/"
copy extra_file
echo "module spare_logic; endmodule" > "$scratch/extra_file/rtl/spare_logic.sv"
copy missing_file
rm "$scratch/missing_file/tb/peafowl_spi_host.sv"
mkdir -p "$scratch/no_history/scripts"
cp scripts/fold_check.sh "$scratch/no_history/scripts/"
copy no_tb
rm -r "$scratch/no_tb/tb"

# cases, four at a time
run head bash scripts/fold_check.sh "$scratch/head"
run comments bash scripts/fold_check.sh "$scratch/comments"
run extra_line bash scripts/fold_check.sh "$scratch/extra_line"
run old_id bash scripts/fold_check.sh "$scratch/old_id"
wait
run trailing_comment bash scripts/fold_check.sh "$scratch/trailing_comment"
run extra_file bash scripts/fold_check.sh "$scratch/extra_file"
run missing_file bash scripts/fold_check.sh "$scratch/missing_file"
run no_history bash "$scratch/no_history/scripts/fold_check.sh" "$scratch/head"
wait
run release_1_2 bash scripts/fold_check.sh "$scratch/head" 87f7499
run no_commit bash scripts/fold_check.sh "$scratch/head" 0123456789abcdef0123456789abcdef01234567
run no_tb bash scripts/fold_check.sh "$scratch/no_tb"
wait

expect head 0 "rtl/reg_file.sv: release 1.3 line 106:   localparam logic [31:0] CHIP_ID = 32'h5046_0102;  (expected)" \
  "tb/peafowl_tb.sv: head line 37:   localparam logic [31:0] ID_VALUE = 32'h5046_0200;  (expected)" "FOLD CHECK PASS"
expect comments 0 "FOLD CHECK PASS"
expect extra_line 1 "rtl/irq_ctrl.sv: release 1.3 line" "irq_hold <= 4'd15;  (unexpected)" \
  "rtl/irq_ctrl.sv: head line" "irq_hold <= 4'd14;  (unexpected)" "FOLD CHECK FAIL: differences beyond the ID: 2"
expect old_id 1 "rtl/reg_file.sv: release 1.3 has no line 'localparam logic [31:0] CHIP_ID = 32'h5046_0102;'" \
  "rtl/reg_file.sv: the head has no line 'localparam logic [31:0] CHIP_ID = 32'h5046_0200;'" "FOLD CHECK FAIL"
expect trailing_comment 1 "CHIP_ID = 32'h5046_0200;  // release 2.0  (unexpected)" "FOLD CHECK FAIL"
expect extra_file 1 "rtl/spare_logic.sv: in the head only" "FOLD CHECK FAIL: differences beyond the ID: 1"
expect missing_file 1 "tb/peafowl_spi_host.sv: in release 1.3 only" "FOLD CHECK FAIL"
expect no_history 2 "is not a git repository" "FOLD CHECK ERROR"
expect release_1_2 2 "commit 87f7499 has no eco/rtl_1.3.patch" "FOLD CHECK ERROR"
expect no_commit 2 "the history holds no commit" "FOLD CHECK ERROR"
expect no_tb 2 "has no tb/" "FOLD CHECK ERROR"

echo "fold: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
