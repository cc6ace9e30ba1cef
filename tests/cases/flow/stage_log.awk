# Bad stage log
# Copies a stage log and adds the lines that OpenSTA prints when an SDC pattern matches nothing (fault=not_found) or
# that detailed placement prints when check_placement fails (fault=placement).

{ print }

# add the fault at the end
END {
  if (fault == "not_found") {
    print "[WARNING STA-0366] port 'core_reset_n' not found."
  } else if (fault == "placement") {
    print "[WARNING DPL-0005] Overlap check failed (1)."
    print " u_core_reset.u_sync.stage1_q$_DFF_P_ (SDFHx1_ASAP7_75t_R) overlaps u_core_reset.u_sync.stage2_q$_DFF_P_ (SDFHx1_ASAP7_75t_R)"
    print "[ERROR DPL-0033] detailed placement checks failed during check placement."
  } else {
    print "stage_log.awk: unknown fault " fault > "/dev/stderr"
    exit 1
  }
}
