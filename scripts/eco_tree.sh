#!/bin/sh
# Copies the checkout's tracked files to a folder and applies the ECO patches to it in order.
# Usage: scripts/eco_tree.sh [folder], default build/eco/tree
set -eu

ROOT=$(cd "$(dirname "$0")/.." && pwd)
TREE=${1:-build/eco/tree}
PATCHES="eco/01_clamp.patch eco/02_flag.patch"

fail() {
  echo "ECO TREE FAIL: $*"
  exit 1
}

cd "$ROOT"
case "$TREE" in
  /*) ;;
  *) TREE=$ROOT/$TREE ;;
esac
[ "$TREE" != / ] && [ "$TREE" != "$ROOT" ] && [ "$TREE" != "$ROOT/" ] || fail "refusing to empty $TREE"
for patch in $PATCHES; do
  [ -s "$patch" ] || fail "$patch is missing or empty"
done

# COPY OF THE TRACKED FILES
rm -rf "$TREE"
mkdir -p "$TREE"
# A tracked file that the working copy has deleted is left out, as the next commit will have it.
git ls-files -z | xargs -0 sh -c 'for file; do [ -e "$file" ] && printf "%s\0" "$file"; done' sh |
  tar --null -T - -cf - | tar -xf - -C "$TREE" || fail "copy of the tracked files failed"

# PATCHES IN ORDER
# The tree sits in the checkout's build folder, so git apply is kept from finding the checkout's repository
# and from treating the tree as one of its subfolders.
for patch in $PATCHES; do
  (cd "$TREE" && GIT_CEILING_DIRECTORIES=$(dirname "$TREE") git apply --whitespace=error-all "$ROOT/$patch") ||
    fail "$patch does not apply to the checkout; rebase it with eco/regenerate.sh"
  echo "applied $patch"
done
echo "ECO tree in $TREE"
