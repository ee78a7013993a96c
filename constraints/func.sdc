# Functional mode

# Find the shared pieces
# The flow reads a copy of this file from its own results folder, so fall back
# to the project's constraints folder, relative to the project's root.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir environment.sdc]]} {
  set constraints_dir [file normalize constraints]
}

source [file join $constraints_dir functional.sdc]
