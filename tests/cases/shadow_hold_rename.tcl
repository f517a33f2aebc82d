# ======================================================================
# shadow_hold_rename.tcl
# Bad lane layout for the shadow hold buffer count
# ======================================================================

# Renames the cell that drives each shadow register's D pin as hold
# repair names its buffers, so that the targets check must count 1,152
# of them and fail.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(BAD_DEF_IN)

set block   [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if { ![regexp {bank_shadow_[iq]} [$inst getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] rename "hold[expr { 900000 + $renamed }]"
      incr renamed
    }
  }
}
puts "renamed $renamed drivers"
write_def $::env(BAD_DEF_OUT)
