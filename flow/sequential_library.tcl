# Sequential library copy for the timer

# The timer passes no rising edge through a clock gate whose enable is held high, because the
# condition of its falling-only arc disables the default arc. Write a copy of a sequential library
# without that condition into a folder, and return the copy's path and the number of conditions
# taken out. The copy is written under a name of this session's own and renamed, since sessions
# side by side share the folder.
proc copy_sequential_library {path folder} {
    set source [open $path]
    set text [read $source]
    close $source
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    file mkdir $folder
    set copy_path $folder/[file tail $path]
    set copy [open $copy_path.[pid] w]
    puts -nonewline $copy $text
    close $copy
    file rename -force $copy_path.[pid] $copy_path
    list $copy_path $count
}
