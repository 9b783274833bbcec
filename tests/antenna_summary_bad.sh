#!/usr/bin/env bash
# ------------------------------------------------------------------
# antenna_summary_bad.sh    Antenna summary against broken reports
# ------------------------------------------------------------------

set -u

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: antenna_summary_bad.sh CLEAN.lyrdb"
  echo "TEST FAIL"
  exit 1
fi
clean=$1

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# $1 case name, $2 report; the summary must fail on it
expect_fail() {
  if python3 scripts/antenna_summary.py "bad=$2" > "$work/$1.log" 2>&1; then
    echo "not caught: $1"
    failures=$((failures + 1))
  else
    echo "caught: $1"
  fi
}

item() {
  sed "s|<items>|<items><item><category>'Ant.b_Metal3'</category><cell>top</cell><values>$1</values></item>|" "$clean"
}

# Sample: the clean report passes
if ! python3 scripts/antenna_summary.py "clean=$clean" > "$work/clean.log" 2>&1; then
  echo "clean report failed"
  failures=$((failures + 1))
fi

# Broken reports
item "<value>float: 250.0</value>" > "$work/over.lyrdb"
expect_fail over "$work/over.lyrdb"
item "<value>polygon: (0,0;1,0;1,1)</value>" > "$work/no_ratio.lyrdb"
expect_fail no_ratio "$work/no_ratio.lyrdb"
head -c 400 "$clean" > "$work/cut.lyrdb"
expect_fail cut "$work/cut.lyrdb"
sed 's|<category>.*||' "$clean" | grep -v "<name>\|<description>" > "$work/no_rules.lyrdb"
expect_fail no_rules "$work/no_rules.lyrdb"
expect_fail missing "$work/none.lyrdb"

# An allowed ratio passes
item "<value>float: 212.0</value>" > "$work/allowed.lyrdb"
if ! python3 scripts/antenna_summary.py "allowed=$work/allowed.lyrdb" > "$work/allowed.log" 2>&1; then
  echo "allowed ratio failed"
  failures=$((failures + 1))
fi

if [ $failures -eq 0 ]; then
  echo "TEST PASS"
else
  echo "TEST FAIL"
  exit 1
fi
