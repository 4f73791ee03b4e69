# Ties the scan input of the 500th scan flop in netlist order to 0, which
# cuts one chain in two.
/\.SCD\(/ {
    count++
    if (count == 500) {
        sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
        broken = 1
    }
}
{ print }
END {
    if (!broken) {
        print "scan_chain_break: fewer than 500 scan flops" > "/dev/stderr"
        exit 1
    }
}
