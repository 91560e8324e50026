#!/usr/bin/env bash
# the route stage's overflow test, the cut-traffic count, the guide map, the slack gap and the ECO's marker reader, each on a good and a bad
# input from tests/cases; the script passes only if each gives the expected answer on both
set -uo pipefail
cd "$(dirname "$0")/../.."
failed=0

regions() {
    tclsh <<TCL
source flow/route_fit.tcl
puts [congested_regions $1]
TCL
}
if [ "$(regions tests/cases/congestion_overflow.rpt)" != 2 ]; then
    echo "checks: route_fit did not find the 2 congested regions of tests/cases/congestion_overflow.rpt"
    failed=1
fi
beyond() {
    tclsh <<TCL
source flow/route_fit.tcl
puts [regions_beyond_reach $1]
TCL
}
if [ "$(beyond tests/cases/congestion_overflow.rpt)" != 1 ]; then
    echo "checks: regions_beyond_reach did not find the region over by two tracks in tests/cases/congestion_overflow.rpt"
    failed=1
fi
if [ "$(beyond tests/cases/congestion_by_one.rpt)" != 0 ]; then
    echo "checks: regions_beyond_reach stopped on two regions over by one track in tests/cases/congestion_by_one.rpt"
    failed=1
fi
if [ "$(beyond tests/cases/congestion_three.rpt)" != 3 ]; then
    echo "checks: regions_beyond_reach passed three regions in tests/cases/congestion_three.rpt"
    failed=1
fi
if echo "source flow/route_fit.tcl; regions_beyond_reach tests/cases/congestion_no_figure.rpt" | tclsh /dev/stdin > /dev/null 2>&1; then
    echo "checks: regions_beyond_reach passed a region without an overflow figure"
    failed=1
fi
if [ "$(regions tests/cases/congestion_none.rpt)" != 0 ]; then
    echo "checks: route_fit found congestion in an empty report"
    failed=1
fi

out=$(python3 scripts/cut_traffic.py tests/cases/guides_good.guide 30 50 100)
if ! grep -qE '^ +50\.0 +2 +1 +1 ' <<<"$out" || ! grep -qE '^ +100\.0 +1 +0 +1 ' <<<"$out"; then
    echo "checks: cut_traffic miscounted tests/cases/guides_good.guide:"
    echo "$out"
    failed=1
fi
if python3 scripts/cut_traffic.py tests/cases/guides_bad.guide 30 50 > /dev/null 2>&1; then
    echo "checks: cut_traffic passed tests/cases/guides_bad.guide, which has a box of four fields"
    failed=1
fi

image=$(mktemp --suffix=.png)
out=$(python3 scripts/guide_map.py tests/cases/guides_good.guide "$image" 0.1)
if ! grep -q '2 nets, 1200 x 510 bins of 0.1 um, .* highest 0.16;' <<<"$out" || [ ! -s "$image" ]; then
    echo "checks: guide_map misread tests/cases/guides_good.guide:"
    echo "$out"
    failed=1
fi
if python3 scripts/guide_map.py tests/cases/guides_bad.guide "$image" > /dev/null 2>&1; then
    echo "checks: guide_map passed tests/cases/guides_bad.guide, which has a box of four fields"
    failed=1
fi
rm -f "$image"

out=$(python3 scripts/slack_gap.py tests/cases/slack_first.txt tests/cases/slack_second.txt)
if ! grep -q '^all: 3 endpoints, gap 1% -10.0, 5% -10.0, median -5.0, worst -10.0, best 20.0 ps$' <<<"$out" ||
   ! grep -q '^within 30 ps: 2 endpoints' <<<"$out" || ! grep -q '^failing in the second: 1$' <<<"$out"; then
    echo "checks: slack_gap misread tests/cases/slack_first.txt and slack_second.txt:"
    echo "$out"
    failed=1
fi
if python3 scripts/slack_gap.py tests/cases/slack_first.txt tests/cases/slack_bad.txt > /dev/null 2>&1; then
    echo "checks: slack_gap passed tests/cases/slack_bad.txt, which has a line without a slack"
    failed=1
fi

markers() {
    echo "source flow/eco_markers.tcl; puts [eco_marker_nets $1]" | tclsh /dev/stdin 2>&1
}
if [ "$(markers tests/cases/eco_markers_two.rpt)" != \
     "2 net7310 {{M2 61.9720 40.2210 61.9870 40.2390 u_front.u_bank_group_0.u_ram_lo.u_macro} {M2 61.9720 44.1540 61.9870 44.1720 u_front.u_bank_group_0.u_ram_lo.u_macro}}" ]; then
    echo "checks: eco_marker_nets misread the 2 markers of net7310 in tests/cases/eco_markers_two.rpt"
    failed=1
fi
if [ "$(markers tests/cases/eco_markers_clean.rpt)" != "0 {} {}" ]; then
    echo "checks: eco_marker_nets found markers in an empty report"
    failed=1
fi
if [ "$(markers tests/cases/eco_markers_no_net.rpt)" != "1 {} {{M2 61.9720 40.2210 61.9870 40.2390 u_front.u_bank_group_0.u_ram_lo.u_macro}}" ]; then
    echo "checks: eco_marker_nets misread the marker without a net in tests/cases/eco_markers_no_net.rpt"
    failed=1
fi
out=$(markers tests/cases/eco_markers_bad.rpt)
if ! grep -q "unparsed line" <<<"$out"; then
    echo "checks: eco_marker_nets read tests/cases/eco_markers_bad.rpt, which has a line of another form"
    failed=1
fi
if echo "source flow/eco_markers.tcl; eco_marker_nets tests/cases/eco_markers_missing.rpt" | tclsh /dev/stdin > /dev/null 2>&1; then
    echo "checks: eco_marker_nets passed a missing report"
    failed=1
fi

if ((failed)); then
    echo "checks: FAIL"
    exit 1
fi
echo "checks: route_fit (both tests), cut_traffic, guide_map, slack_gap and eco_marker_nets give the expected answer on good and bad inputs"
