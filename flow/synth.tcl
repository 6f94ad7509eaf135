# Synthesis of one level
yosys -import
source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source $::env(KIT_CELLS)
set out $::env(OUT)

# read cell and macro views at the slow corner
set liberty [lindex [dict get $kit_liberty slow] 0]
foreach view [dict get $kit_liberty slow] {
  read_liberty -lib -ignore_miss_func $view
}

# Read the RTL. Its only memories are the bank macros, so every array becomes
# registers.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design]
foreach block $hardened {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# Keep hardened blocks as black boxes with their ports.
foreach block $hardened {
  select -module $block
  setattr -mod -set blackbox 1
  select -clear
}

# Carry keep from a register's signal to the register, so that duplicated
# registers are not merged back into one. A level that keeps every register
# gets no merging at all: the top's copies of equal registers (the two
# framers' flags, the banks' addresses) stand apart, each under its RTL name,
# which the sign-off's register check pairs by name.
if {$keep_registers} {
  setattr -set keep 1 t:$*dff*
} else {
  select -set kept w:* a:keep %i %ci1 t:$*dff* %i
  setattr -set keep 1 @kept
  select -clear
}

# Elaborate and flatten. State machines keep the RTL's encoding (no fsm
# pass), since a recoded state register no longer matches its RTL name.
synth -flatten -nofsm -top $design -run :fine
opt -purge
synth -nofsm -top $design -run fine:
chformal -remove
delete {t:$print}
opt -purge

# Name every register after its RTL signal, so that equivalence checks match them.
splitnets
yosys rename -wire t:*DFF*

# map registers
set dont_use_args {}
foreach cell [concat $::kit_dont_use $::kit_hold] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# map logic for delay
setundef -zero
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script flow/abc.script -liberty $liberty {*}$dont_use_args -constr $out/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Drop parameters that the front end leaves on hardened instances, since the
# block is instantiated without overrides.
foreach block $hardened {
  foreach line [split [tee -q -s result.string dump t:$block] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$block
    }
  }
}

# check and write
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
