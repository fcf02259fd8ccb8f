#!/usr/bin/env bash
# make release-rebuild RELEASE=N: a released commit rebuilt in a work tree of its own and
# compared with its release record.
#
# The commit is checked out into build/release_N/src, a new work tree with no build folder,
# and the command that built the release (releases/releases.tsv) runs there at the recorded
# flow thread count. Nothing of the head's limits, bench or pending list is read: the release
# is judged by its own commit's sign-off configuration. Then the final databases and GDS of
# both levels and that commit's limits, bench and pending list are checked against the head's
# copy of the release record. Exit 0 only when the record check passes; the release's own
# sign-off verdicts are in build/release_N/build.log and the work tree's build/signoff.
set -u
cd "$(dirname "$0")/.."
root=$PWD
release=${1:?usage: release_rebuild.sh RELEASE}

row=$(awk -F'\t' -v r="$release" '$1 == r' releases/releases.tsv)
if [ -z "$row" ]; then
  echo "release_rebuild: release $release is not in releases/releases.tsv" >&2
  exit 2
fi
commit=$(cut -f2 <<<"$row")
threads=$(cut -f3 <<<"$row")
command=$(cut -f4 <<<"$row")
record=$(cut -f5 <<<"$row")
if [ ! -f "$record" ]; then
  echo "release_rebuild: the record $record is missing" >&2
  exit 2
fi

work=build/release_$release
tree=$work/src
# a work tree left by an earlier rebuild goes, with its build folder
if [ -e "$tree" ]; then
  git worktree remove --force "$tree" 2>/dev/null || rm -rf "$tree"
fi
git worktree prune
rm -rf "$work"
mkdir -p "$work"
git worktree add --detach "$tree" "$commit" > "$work/worktree.log" 2>&1 || {
  cat "$work/worktree.log"; echo "release_rebuild: cannot check out $commit" >&2; exit 2; }
if [ -e "$tree/build" ]; then
  echo "release_rebuild: $tree/build exists after the checkout" >&2
  exit 2
fi

echo "release_rebuild: release $release, commit $(git -C "$tree" rev-parse HEAD), $threads flow threads"
echo "release_rebuild: running '$command' in $tree (log: $work/build.log)"
start=$SECONDS
date -u +'start %Y-%m-%dT%H:%M:%SZ' > "$work/times"
(cd "$tree" && env FLOW_THREADS="$threads" bash -c "$command") > "$work/build.log" 2>&1
build_rc=$?
date -u +'end %Y-%m-%dT%H:%M:%SZ' >> "$work/times"
echo "release_rebuild: the release's command exited $build_rc after $(( (SECONDS - start) / 60 )) min"
tail -n 40 "$work/build.log"

# the record check: final databases, GDS digests, thread counts, tool versions, and the
# commit's limits, bench and pending list
"${PYTHON_EXE:-python3}" scripts/release_record.py check --build "$tree/build" --sources "$tree" \
  --record "$record" --release "$release" --jobs 4 > "$work/record_check.log" 2>&1
check_rc=$?
tail -n 30 "$work/record_check.log"
echo "release_rebuild: record check exit $check_rc, release command exit $build_rc"
exit $check_rc
