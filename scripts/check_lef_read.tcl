# The block's abstract as the top's router reads it

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster wimberley_drr]
if {$master eq "NULL"} {
  error "no macro wimberley_drr in $::env(VIEW_LEF)"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "macro %s %.3f %.3f" [$master getName] [expr {double([$master getWidth]) / $units}] \
  [expr {double([$master getHeight]) / $units}]]
foreach mterm [$master getMTerms] {
  puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
}
foreach box [$master getObstructions] {
  puts "obstruction [[$box getTechLayer] getName]"
}
