# Moves one signal pin (adc_data[0]) up by one Metal3 track
/^ *- adc_data\[0\] \+ NET/ { pin = 1 }
pin && /\+ (PLACED|FIXED) \(/ {
    sub(/\( [0-9]+ [0-9]+ \)/, "( " $4 " " ($5 + 420) " )")
    pin = 0
}
{ print }
