# Drops the parasitics of the first net in a SPEF that has an instance input
# among its connections, so that a loaded driver is left without any.
/^\*D_NET / {
    block = $0 "\n"
    inside = 1
    loaded = 0
    next
}
inside {
    block = block $0 "\n"
    if ($1 == "*I" && $3 == "I") {
        loaded = 1
    }
    if ($1 == "*END") {
        inside = 0
        if (dropped == "" && loaded) {
            dropped = block
            next
        }
        printf "%s", block
    }
    next
}
{ print }
END {
    if (dropped == "") {
        print "spef_drop_net: no net with an instance input found" > "/dev/stderr"
        exit 1
    }
}
