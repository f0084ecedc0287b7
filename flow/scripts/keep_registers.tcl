# Copies of one register that the RTL keeps apart, one for each part of the
# strip. Synthesis would merge them, since they hold the same value: arrays
# become memories, which lose the keep attribute, and the equal bits of one
# register are folded. Every bit of them becomes a flop of its own, kept.
foreach register $::env(CHAMOIS_KEPT_REGISTERS) {
  lassign [split $register :] module name
  memory_collect $module
  memory_map $module/$name
  select -set kept $module/w:$name {%ci1:+[Q]} t:*dff* %i
  select -assert-min 1 @kept
  setattr -set keep 1 @kept
  simplemap @kept
  select -clear
}
