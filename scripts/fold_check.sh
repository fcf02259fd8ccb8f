#!/usr/bin/env bash
# Release 1.3's patched rtl/ and tb/, rebuilt from git, against the head's
#
#   scripts/fold_check.sh [TREE [COMMIT]]   (default the repository's work tree, release 1.3)
#
# The head took in releases 1.2 and 1.3 as ordinary source, so apart from comments and blank
# lines it may differ from release 1.3's patched copy in the ID alone. Exit 0 when it does,
# 1 on any other difference, 2 when the check cannot run.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
tree=$(cd "${1:-.}" 2>/dev/null && pwd) || { echo "fold_check: no folder ${1:-.}"; echo "FOLD CHECK ERROR"; exit 2; }
release=${2:-9e9de5d20ca377a8100c9267b4b88e00922a97b6}
patches="eco/rtl.patch eco/tb.patch eco/rtl_1.3.patch eco/tb_1.3.patch"

stop() {
  echo "fold_check: cannot run: $*"
  echo "FOLD CHECK ERROR"
  exit 2
}

for tool in git patch diff awk tar; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
for part in rtl tb; do
  [ -d "$tree/$part" ] || stop "$tree has no $part/"
done
git -C "$root" rev-parse --git-dir > /dev/null 2>&1 || stop "$root is not a git repository"
git -C "$root" cat-file -e "$release^{commit}" 2> /dev/null \
  || stop "the history holds no commit $release; a shallow clone needs git fetch --unshallow"

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# release 1.3's sources
mkdir -p "$scratch/release"
git -C "$root" archive "$release" rtl tb | tar -x -C "$scratch/release" || stop "git archive of rtl/ and tb/ failed"
for file in $patches; do
  git -C "$root" show "$release:$file" > "$scratch/$(basename "$file")" 2> /dev/null \
    || stop "commit $release has no $file"
  [ -s "$scratch/$(basename "$file")" ] || stop "$file is empty in commit $release"
  patch -p1 -F 0 --batch --no-backup-if-mismatch -d "$scratch/release" < "$scratch/$(basename "$file")" \
    > "$scratch/patch.log" 2>&1 || { cat "$scratch/patch.log"; stop "$file does not apply with -F 0"; }
done
if [ -n "$(find "$scratch/release" -name '*.rej' -o -name '*.orig')" ]; then
  stop "patching left .rej or .orig files"
fi
echo "fold_check: rtl/ and tb/ of $release with $patches, against $tree"

# Differences allowed between release 1.3 and the head, as side, file and line with its
# indentation trimmed. Each must be seen exactly once.
allowed=(
  "- rtl/reg_file.sv localparam logic [31:0] CHIP_ID = 32'h5046_0102;"
  "+ rtl/reg_file.sv localparam logic [31:0] CHIP_ID = 32'h5046_0200;"
  "- tb/peafowl_tb.sv localparam logic [31:0] ID_VALUE = 32'h5046_0102;"
  "+ tb/peafowl_tb.sv localparam logic [31:0] ID_VALUE = 32'h5046_0200;"
)
declare -A seen
unexpected=0

# code lines of FILE in OUT.code, their line numbers in OUT.number
code_lines() {
  awk -v number="$2.number" '!/^[[:space:]]*(\/\/|$)/ { print; print FNR > number }' "$1" > "$2.code"
}

files=$( { (cd "$scratch/release" && find rtl tb -type f); (cd "$tree" && find rtl tb -type f); } | sort -u)
for file in $files; do
  if [ ! -f "$scratch/release/$file" ]; then
    echo "$file: in the head only"
    unexpected=$((unexpected + 1))
    continue
  fi
  if [ ! -f "$tree/$file" ]; then
    echo "$file: in release 1.3 only"
    unexpected=$((unexpected + 1))
    continue
  fi
  code_lines "$scratch/release/$file" "$scratch/old"
  code_lines "$tree/$file" "$scratch/new"
  diff --old-line-format='- %dn %L' --new-line-format='+ %dn %L' --unchanged-line-format='' \
    "$scratch/old.code" "$scratch/new.code" > "$scratch/diff"
  [ $? -le 1 ] || stop "diff failed on $file"
  while IFS= read -r line; do
    side=${line%% *}
    rest=${line#* }
    index=${rest%% *}
    text=${rest#* }
    if [ "$side" = "-" ]; then
      where="release 1.3 line $(sed -n "${index}p" "$scratch/old.number")"
    else
      where="head line $(sed -n "${index}p" "$scratch/new.number")"
    fi
    trimmed=$(printf '%s\n' "$text" | sed 's/^[[:space:]]*//; s/[[:space:]]*$//')
    key="$side $file $trimmed"
    verdict=unexpected
    for entry in "${allowed[@]}"; do
      if [ "$key" = "$entry" ] && [ -z "${seen[$entry]:-}" ]; then
        seen[$entry]=1
        verdict=expected
      fi
    done
    [ $verdict = unexpected ] && unexpected=$((unexpected + 1))
    echo "$file: $where: $text  ($verdict)"
  done < "$scratch/diff"
done

for entry in "${allowed[@]}"; do
  [ -n "${seen[$entry]:-}" ] && continue
  side=${entry%% *}
  rest=${entry#* }
  if [ "$side" = "-" ]; then owner="release 1.3"; else owner="the head"; fi
  echo "${rest%% *}: $owner has no line '${rest#* }'"
  unexpected=$((unexpected + 1))
done

if [ $unexpected -eq 0 ]; then
  echo "FOLD CHECK PASS: the head differs from release 1.3 in CHIP_ID and ID_VALUE alone"
  exit 0
fi
echo "FOLD CHECK FAIL: differences beyond the ID: $unexpected"
exit 1
