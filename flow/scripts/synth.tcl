yosys -import

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set period $::env(CLOCK_PERIOD_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir/$design

# LIBRARIES
# ABC reads plain Liberty only, so the slow-corner LVT files are unpacked under build/. Each
# design unpacks into a file of its own name first, since make -j2 runs both levels' synthesis
# at once in the same folder (one rename found the other's file gone).
set std_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  set packed [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
  set plain $out_dir/lib/[regsub {\.gz$} [file tail $packed] {}]
  if {![file exists $plain]} {
    file mkdir $out_dir/lib
    if {[file extension $packed] eq ".gz"} {
      exec gzip -dc $packed > $plain.$design.part
    } else {
      file copy -force $packed $plain.$design.part
    }
    file rename -force $plain.$design.part $plain
  }
  lappend std_libs $plain
}
set seq_lib [lindex $std_libs end]

set macro_libs {}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Flops without a scan twin and the scan cells themselves stay out of mapping, so every
# register becomes a DFFHQN that the floorplan swaps for an SDFH of the same drive.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDF* ICG* DHL* DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $std_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list --top $design --ignore-assertions --compat vcs --threads $::env(THREADS)]
foreach parameter $::env(PARAMETERS) {
  lappend slang_args -G $parameter
}
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# A hardened level is built with its default parameters, so its instances here carry none.
# The elaborator lists local parameters too, which no other reader of the netlist accepts.
foreach module $::env(BLACKBOX_MODULES) {
  foreach cell [tee -q -s result.string select -list t:$module] {
    set text [tee -q -s result.string dump $cell]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
      setparam -unset $name $cell
    }
  }
}

# COARSE
# The coarse steps of the stock script, with two changes so that every register of the RTL
# stays one named flop: registers are marked to keep once dead ones are gone, and word
# reduction leaves them alone, because both would otherwise merge equal registers (such as
# the reset copies kept per bank). State machines keep their RTL encoding for the same reason.
yosys proc
flatten
opt_expr
opt_clean
setattr -set keep 1 {t:$*ff*} {t:$*dlatch*}
check
opt -nodffe -nosdff
opt
wreduce {t:$*ff*} {t:$*dlatch*} %u %n
peepopt
opt_clean
alumacc
share
opt
memory -nomap
opt_clean

# GATES
synth -top $design -flatten -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# FLOPS
# Flop instances take the names of the registers they drive, one bit each.
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg {t:$_*FF*} {t:$_DLATCH*}
dfflibmap -liberty $seq_lib {*}$dont_use_args

# Mapped flops are never merged, so the registers that lost their loads can go now.
setattr -unset keep
opt

# LOGIC
set abc_script $out_dir/$design/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -D $period -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constraints $out_dir/$design/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9"
close $handle

setundef -zero
abc -D $period -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $abc_constraints

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# REPORTS
tee -o $out_dir/$design/check.rpt check -mapped
check -assert -mapped
set area_args $liberty_args
foreach lib $macro_libs {
  lappend area_args -liberty $lib
}
tee -o $out_dir/$design.cells.rpt stat {*}$area_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
