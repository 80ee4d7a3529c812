#!/bin/bash
# Constraints for a block's abstract and timing views: a stage's written constraints less
# the driving cell on the clock port, which write_timing_model would otherwise count into
# every arc of the view.
#
# usage: views_sdc.sh RESULTS_DIR STAGE CLOCK_PORT
# Reads RESULTS_DIR/STAGE.sdc and writes RESULTS_DIR/<n>_views.sdc, with <n>_views.odb and,
# where the stage has one, <n>_views.spef as links to the stage's files (<n> is STAGE's
# leading number). Exit 1 when the clock port's driving cell is not found exactly once or
# is still there afterwards, 2 when an input is missing.
set -u
if [ $# -ne 3 ]; then
  echo "usage: views_sdc.sh RESULTS_DIR STAGE CLOCK_PORT" >&2
  exit 2
fi
dir=$1 stage=$2 port=$3
number=${stage%%_*}
for file in "$dir/$stage.sdc" "$dir/$stage.odb"; do
  if [ ! -f "$file" ]; then
    echo "views_sdc: $file is missing" >&2
    exit 2
  fi
done
pattern="^set_driving_cell .*\[get_ports \{$port\}\]\$"
found=$(grep -cE "$pattern" "$dir/$stage.sdc")
if [ "$found" -ne 1 ]; then
  echo "views_sdc: $found driving cell lines on port $port in $dir/$stage.sdc, expected 1" >&2
  exit 1
fi
out=$dir/${number}_views.sdc
grep -vE "$pattern" "$dir/$stage.sdc" > "$out.new"
if grep -qE "set_driving_cell .*\{$port\}" "$out.new"; then
  echo "views_sdc: port $port still has a driving cell in $out.new" >&2
  exit 1
fi
mv "$out.new" "$out"
ln -sf "$stage.odb" "$dir/${number}_views.odb"
if [ -f "$dir/$stage.spef" ]; then
  ln -sf "$stage.spef" "$dir/${number}_views.spef"
else
  rm -f "$dir/${number}_views.spef"
fi
echo "views_sdc: $out without the driving cell on $port"
