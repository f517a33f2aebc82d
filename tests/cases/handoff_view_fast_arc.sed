# ======================================================================
# handoff_view_fast_arc.sed
# View with div_phase[0] hundreds of picoseconds faster
# ======================================================================

# Every delay of 100 to 999 ps in the arc's cell_rise and cell_fall
# tables loses its hundreds digit.
/^    pin("div_phase\[0\]") {/,/^    }/{
  /cell_\(rise\|fall\)(/,/}/s/\([",]\)[1-9]\([0-9][0-9][.,"]\)/\1\2/g
}
