# Drops the parasitics of the net on one instance pin, given as
# -v pin=INSTANCE/PIN, so that a register's clock leaf is left without any.
# Names in the SPEF may be mapped and carry backslash escapes.
BEGIN {
    split_at = match(pin, /\/[^\/]+$/)
    if (!split_at) {
        print "spef_drop_clock_leaf: pin '" pin "' is not INSTANCE/PIN" > "/dev/stderr"
        unusable = 1
        exit 1
    }
    instance = substr(pin, 1, split_at - 1)
    terminal = substr(pin, split_at + 1)
    key = instance
}
/^\*NAME_MAP/ {
    mapping = 1
    print
    next
}
mapping && /^\*[0-9]+ / {
    name = $2
    gsub(/\\/, "", name)
    if (name == instance) {
        key = $1
    }
    print
    next
}
mapping && /^\*[A-Z]/ {
    mapping = 0
}
/^\*D_NET / {
    block = $0 "\n"
    inside = 1
    found = 0
    next
}
inside {
    block = block $0 "\n"
    if ($1 == "*I") {
        connection = $2
        gsub(/\\/, "", connection)
        if (connection == key ":" terminal) {
            found = 1
        }
    }
    if ($1 == "*END") {
        inside = 0
        if (found && !dropped) {
            dropped = 1
            next
        }
        printf "%s", block
    }
    next
}
{ print }
END {
    if (unusable) {
        exit 1
    }
    if (!dropped) {
        print "spef_drop_clock_leaf: no net on " pin " found" > "/dev/stderr"
        exit 1
    }
}
