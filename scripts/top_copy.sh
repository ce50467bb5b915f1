#!/bin/sh
# top_copy.sh write|check SOURCE COPY WINDOW
set -eu
action=$1
source=$2
copy=$3
window=$4

[ -f "$source" ] || { echo "FAIL top copy: $source does not exist"; exit 1; }

# the source's window default, and nothing else, is replaced
expected=$(mktemp)
trap 'rm -f "$expected"' EXIT
sed "s|^\(  parameter int BLOCK_WINDOW = \)[0-9]*\$|\1$window  // written by make top-copy from $source|" "$source" > "$expected"
changed=$(diff "$source" "$expected" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL top copy: $source has $changed BLOCK_WINDOW default lines, 1 expected"
  exit 1
fi

case $action in
write)
  mkdir -p "$(dirname "$copy")"
  cp "$expected" "$copy"
  echo "top copy: wrote $copy at BLOCK_WINDOW = $window"
  ;;
check)
  [ -f "$copy" ] || { echo "FAIL top copy: $copy does not exist"; exit 1; }
  if ! diff "$expected" "$copy" > /dev/null; then
    echo "FAIL top copy: $copy differs from $source beyond the BLOCK_WINDOW default of $window"
    diff "$expected" "$copy" | head -n 20
    exit 1
  fi
  echo "PASS top copy: $copy is $source with BLOCK_WINDOW = $window"
  ;;
*)
  echo "top_copy.sh: unknown action $action"
  exit 2
  ;;
esac
