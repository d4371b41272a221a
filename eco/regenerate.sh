#!/bin/sh
# Rebuilds the ECO patches on the current checkout.
#   eco/regenerate.sh open [folder]    git working copy of the tracked files, then one commit per patch,
#                                      tagged base, clamp and flag (default build/eco/work)
#   eco/regenerate.sh write [folder]   writes eco/01_clamp.patch (base to clamp) and eco/02_flag.patch
#                                      (clamp to the working tree) from that copy
# To change the first patch, amend the clamp commit, move its tag and rebase the flag commit onto it.
set -eu

ROOT=$(cd "$(dirname "$0")/.." && pwd)
ACTION=${1:-}
WORK=${2:-$ROOT/build/eco/work}
PATCHES="01_clamp:clamp 02_flag:flag"

fail() {
  echo "ECO REGENERATE FAIL: $*"
  exit 1
}

# The copy lies inside the checkout's build folder, so git must not look above it for a repository.
in_work() {
  (cd "$WORK" && GIT_CEILING_DIRECTORIES=$(dirname "$WORK") git -c user.name=eco -c user.email=eco@localhost "$@")
}

case "$ACTION" in
  open)
    [ "$WORK" != "$ROOT" ] && [ "$WORK" != / ] || fail "refusing to use $WORK as the working copy"
    rm -rf "$WORK"
    mkdir -p "$WORK"
    (cd "$ROOT" && git ls-files -z | tar --null -T - -cf -) | tar -xf - -C "$WORK"
    in_work init -q
    in_work add -A
    in_work commit -qm "base revision"
    in_work tag base
    for entry in $PATCHES; do
      patch=$ROOT/eco/${entry%%:*}.patch
      tag=${entry##*:}
      [ -f "$patch" ] || fail "$patch not found"
      if ! in_work apply --index "$patch" 2>/dev/null; then
        echo "$(basename "$patch") does not apply as it stands, trying a three-way merge"
        in_work apply --index --3way "$patch" || in_work apply --index --reject "$patch" ||
          fail "$(basename "$patch") left conflicts or .rej files in $WORK; resolve them, commit, tag $tag and go on by hand"
      fi
      in_work commit -qm "$tag"
      in_work tag "$tag"
      echo "applied $(basename "$patch") as tag $tag"
    done
    echo "working copy in $WORK"
    ;;
  write)
    [ -d "$WORK/.git" ] || fail "no working copy in $WORK, run '$0 open' first"
    in_work add -A
    in_work diff --no-color --no-ext-diff --src-prefix=a/ --dst-prefix=b/ base clamp > "$ROOT/eco/01_clamp.patch"
    in_work diff --cached --no-color --no-ext-diff --src-prefix=a/ --dst-prefix=b/ clamp > "$ROOT/eco/02_flag.patch"
    [ -s "$ROOT/eco/01_clamp.patch" ] || fail "01_clamp.patch is empty"
    [ -s "$ROOT/eco/02_flag.patch" ] || fail "02_flag.patch is empty"
    echo "wrote eco/01_clamp.patch ($(grep -c '^diff --git' "$ROOT/eco/01_clamp.patch") files) and" \
      "eco/02_flag.patch ($(grep -c '^diff --git' "$ROOT/eco/02_flag.patch") files)"
    ;;
  *)
    fail "usage: $0 open|write [folder]"
    ;;
esac
