# Drops the first spare NAND2 from a DEF: its component, one from the
# component count, and its pins on the nets.
/^COMPONENTS [0-9]+ ;$/ {
    print "COMPONENTS", $2 - 1, ";"
    next
}
removed == "" && $1 == "-" && $2 ~ /^spare_.*_nand2_0$/ {
    removed = $2
    next
}
removed != "" {
    gsub("\\( " removed " [A-Z0-9_]+ \\)", "")
}
{ print }
END {
    if (removed == "") {
        print "spare_removed: no spare NAND2 found" > "/dev/stderr"
        exit 1
    }
}
