# Turn the first fakeregfile_128x64 by 90 degrees in place
read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "rotated [$inst getName] to R90"
    break
  }
}
write_db $::env(OUT)
