# The kit at one corner for the layout checks, whatever corners the flow's stages read

# LEF of the technology and of every flavour of cell that the layout may hold, with the
# corner's Liberty, whose files stand beside the slow ones under the same dates. The row
# adds the tile's abstract and its view at the corner.
proc read_check_kit {corner {tile_view 1}} {
  global tech_lef cell_lefs lib_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    if {![regexp {_28_([A-Z]+)_1x} [file tail $lef] -> flavour]} {
      error "no cell flavour in $lef"
    }
    read_lef $lef
    set libs [list $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib.gz]
    }
    foreach lib $libs {
      read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
  }
  if {$tile_view && [info exists ::tile_lef]} {
    read_lef $::tile_lef
    read_liberty [string map [list _SS.lib _$corner.lib] $::tile_lib]
  }
}
