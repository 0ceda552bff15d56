#!/bin/bash
# Rebuilds a release from its own commit: rebuild.sh [--setup] VERSION COMMIT FOLDER THREADS FLAGS
# The commit is checked out in FOLDER/src, and the lock as it stood at the release, the commit's own
# copies of the locked files, is written to FOLDER/shared/lock, where the sign-off command of a
# checkout in FOLDER/src looks for it. Then the commit's own make signoff runs there, or with --setup
# the lock is compared and the run stops.
set -euo pipefail
setup=no
if [ "${1:-}" = --setup ]; then
  setup=yes
  shift
fi
version=$1
commit=$2
folder=$3
threads=$4
flags=$5
root=$(git rev-parse --show-toplevel)

git -C "$root" cat-file -e "$commit^{commit}" || { echo "release $version: commit $commit not found"; exit 1; }
rm -rf "$folder"
mkdir -p "$folder/shared/lock/signoff"
git clone --quiet --no-checkout "$root" "$folder/src"
git -C "$folder/src" checkout --quiet --detach "$commit"

limits=$(git -C "$folder/src" ls-files 'signoff/*.limits.toml')
if [ -z "$limits" ]; then
  echo "release $version: commit $commit has no locked limits files"
  exit 1
fi
for file in $limits; do
  cp "$folder/src/$file" "$folder/shared/lock/signoff/"
done

# From release 1.2 on the lock also held both benches, equal to the commit's own, and an open bench
# pending list, which a checkout without tb/pending satisfies. Release 1.3.1 was locked with release
# 1.3's benches, which are its commit's tb/; its changed bench is the patch in its eco/. Release 2.0
# and 2.1 were locked with the benches that their commits hold in tb/.
case $version in
  1.2|1.3|1.3.1|2.0|2.1)
    benches="tb/fdec_tb.sv tb/fdec_lane_tb.sv"
    mkdir -p "$folder/shared/lock/tb"
    for file in $benches; do
      cp "$folder/src/$file" "$folder/shared/lock/tb/"
    done
    echo '*' > "$folder/shared/lock/tb/pending"
    limits="$limits $benches"
    ;;
esac
echo "release $version: $(git -C "$folder/src" log -1 --format='%h %s' | cut -c1-100)"
echo "release $version: lock written from $(echo $limits | tr '\n' ' ')"
if [ -f "$folder/shared/lock/tb/pending" ]; then
  echo "release $version: lock's tb/pending holds the row *"
fi

cd "$folder/src"
if [ $setup = yes ]; then
  ${SIGNOFF:-signoff} lock
  echo "release $version: set up in $folder, make signoff not run"
  exit 0
fi
start=$(date +%s)
make signoff THREADS="$threads" SIGNOFF_FLAGS="$flags"
echo "release $version: make signoff at $commit passed in $(( ($(date +%s) - start) / 60 )) minutes"
