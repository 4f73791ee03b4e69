# Changes the last digit of one layer's digest in a mask list (Via3.drawing,
# 49/0, unless layer is set), leaving its name, class and shape count alone.
BEGIN {
    if (layer == "") {
        layer = "49/0"
    }
}
$1 == layer {
    last = substr($NF, length($NF), 1)
    sub(/.$/, last == "0" ? "1" : "0", $0)
    altered = 1
}
{ print }
END {
    if (!altered) {
        print "masks_alter_digest: no line for layer " layer > "/dev/stderr"
        exit 1
    }
}
