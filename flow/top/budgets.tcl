# PORT BUDGETS AGAINST THE STAGE'S PARASITICS
# The SDC counts each port's budget from the register whose clock arrival
# lies nearest the mean, and picks that register when it is read. Read
# before any parasitics, as each stage used to, it picked a register that
# lies 28 ps before the routed mean at SS: on top-route-17 the flow read
# +13.8 ps on mem3_rdata[141] where sign-off read -7.8 ps, and the same
# session gives -7.9 ps once the SDC is read again after the SPEF. Hold
# repair had padded the memory inputs against the early reference. Each
# stage therefore reads the SDC again once its parasitics are in, and after
# any change to the tree.
proc read_budgets {free_scan_en} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  if {$free_scan_en} {
    # scan_en is freed so that repair sees the shift paths' hold. Its setup
    # belongs to shift mode at 10 ns, not to the functional period.
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
}
