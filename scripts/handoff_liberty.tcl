# Kit Liberty of one corner (SS, TT or FF) as the hand-off SDC, its check and the flat timing
# read it: the SEQ libraries come with an unconditional clock arc on every clock gate
# (scripts/gate_liberty.py)
proc handoff_liberty {corner} {
  lmap file [kit_liberty $corner] {
    expr {[string match *_SEQ_* $file] ? "build/handoff_work/liberty/[file tail $file]" : $file}
  }
}
