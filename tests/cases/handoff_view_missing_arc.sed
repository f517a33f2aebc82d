# ======================================================================
# handoff_view_missing_arc.sed
# View without the clock-to-output arc of ring_out_valid
# ======================================================================

/^    pin("ring_out_valid") {/,/^    }/{
  /^      timing() {/,/^      }/d
}
