# the revision register keeps both tie cells of every bit under their own names, because a metal-only
# change moves a bit from one cell of its pair to the other; the tie repair would replace them
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_reg_block.u_revision.*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "revision ties: $kept kept"
