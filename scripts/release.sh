#!/usr/bin/env bash
# make release: the release run. From a committed checkout with build/ empty (build/ may be a link
# to an empty folder), it runs make signoff with the release bars on each level and the records
# (RELEASE=1 SIGNOFF_RECORD=1), then writes the commit, the start and end times, the wall time and
# make's exit status to build/signoff/logs/release_run.txt. It refuses a checkout with uncommitted
# changes or a build/ that holds anything, since such a run would not be the release commit's
# from a clean start.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "release: the checkout has uncommitted changes; commit them first" >&2
    exit 1
fi
if [ -e build ] && [ -n "$(ls -A build/ 2> /dev/null)" ]; then
    echo "release: build/ is not empty; a release starts from an empty build/" >&2
    exit 1
fi
mkdir -p build/
commit=$(git rev-parse HEAD)
start=$(date -u +%s)
start_text=$(date -u -Is)
make signoff RELEASE=1 SIGNOFF_RECORD=1
status=$?
end=$(date -u +%s)
mkdir -p build/signoff/logs
{
    echo "commit $commit"
    echo "start $start_text"
    echo "end $(date -u -Is)"
    echo "wall_s $((end - start))"
    echo "make_status $status"
} > build/signoff/logs/release_run.txt
cat build/signoff/logs/release_run.txt
exit $status
