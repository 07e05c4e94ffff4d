# every supply pin on its net, the cells added by this stage included
global_connect
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "[llength $loose] supply pins are unconnected, for example [lrange $loose 0 4]"
}
