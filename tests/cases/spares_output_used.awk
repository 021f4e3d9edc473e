# Connect the output of one spare NAND2 to the first functional net of a DEF

/^NETS / {
    in_nets = 1
}

# add the spare's output to the first net that is not a spare's
in_nets && !done && /^    - / && $2 !~ /^spare_/ {
    sub(/^    - [^ ]+ /, "&( spare_c07_nand2_1 Y ) ")
    done = 1
}

{
    print
}
