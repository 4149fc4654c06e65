# Scan flops in place of the plain ones, before placement

set ::scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan: no scan_en net"
}

# A flop without a scan twin would leave a gap in the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::scan_twins $master_name]} {
    if {[regexp {^sky130_fd_sc_hd__(dfx|dfr|dfs|dfb|edf|dlx|dlr)} $master_name]} {
      utl::error FLW 902 "scan: [$inst getName] is a $master_name, which has no scan twin here"
    }
    continue
  }
  set twin [$db findMaster [dict get $::scan_twins $master_name]]

  # The cell is made again under its own name, so that every register keeps it.
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable

  # Each flop shifts into itself until the chains are stitched after global
  # placement, so that no scan input is left open in between.
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
