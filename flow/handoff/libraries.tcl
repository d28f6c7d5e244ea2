# Liberty of one corner (SS, TT or FF) for a level. In the scan modes the
# sequential cells come from the copies without the clock gates' arc
# condition (make -f flow/flow.mk seq-libs): with it, every register behind
# a clock gate whose SE is held at 1 is left untimed.
proc level_libraries {level corner mode} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set scan [expr {$mode in {shift capture}}]
  set vts {LVT RVT SLVT}
  if {$level eq "mfp_top"} {
    set vts {LVT RVT}
  }
  set files {}
  foreach vt $vts {
    lappend files \
      $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {$scan} {
      lappend files $::env(MFP_SEQ_LIBS)/$sequential
    } else {
      lappend files $folder/$sequential
    }
  }
  if {$level eq "mfp_plane"} {
    lappend files $folder/fakeram_256x64.lib
  } else {
    lappend files $folder/fakeregfile_64x64.lib [dict get $::env(MFP_PARTITION_LIBS) $corner]
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "Liberty missing: $file"
    }
  }
  return $files
}

proc read_level_libraries {level corner mode} {
  foreach file [level_libraries $level $corner $mode] {
    read_liberty $file
  }
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing: $path"
  }
}
