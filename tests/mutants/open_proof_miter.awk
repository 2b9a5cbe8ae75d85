# ----------------------------------------------------------------------------
# open_proof_miter.awk : miter of two unit copies from a port list
# ----------------------------------------------------------------------------

# Reads the port list of the golden copy and writes the module
# open_proof_miter, which holds rst_n low in the first cycle of both copies,
# where the unit has a reset, and asserts that their outputs are equal.

function net(name) {
    gsub(/[^A-Za-z0-9_]/, "_", name)
    return name
}

FNR == 1 { next }

{
    kind[++count] = $1
    range[count] = $2
    name[count] = $3
    if ($1 == "input" && $3 == "rst_n") has_reset = 1
}

END {
    print "`default_nettype none"
    print ""
    print "module open_proof_miter ("
    first = 1
    for (i = 1; i <= count; i++) {
        if (kind[i] != "input") continue
        printf "%s  input wire %s %s", first ? "" : ",\n", range[i], name[i]
        first = 0
    }
    print "\n);"
    print ""
    if (has_reset) {
        print "  reg started = 1'b0;"
        print "  always @(posedge clk) started <= 1'b1;"
        print "  wire rst_n_held = rst_n & started;"
        print ""
    }
    for (i = 1; i <= count; i++) {
        if (kind[i] == "input") continue
        printf "  wire %s gold_%s;\n  wire %s gate_%s;\n", range[i], net(name[i]), range[i], net(name[i])
    }
    for (side = 1; side <= 2; side++) {
        copy = (side == 1) ? "gold" : "gate"
        printf "\n  %s u_%s (\n", copy, copy
        for (i = 1; i <= count; i++) {
            if (kind[i] == "input") {
                value = (name[i] == "rst_n") ? "rst_n_held" : name[i]
            } else {
                value = copy "_" net(name[i])
            }
            printf "    .%s(%s)%s\n", name[i], value, (i < count) ? "," : ""
        }
        print "  );"
    }
    print ""
    text = ""
    for (i = 1; i <= count; i++) {
        if (kind[i] != "output") continue
        text = text (text == "" ? "" : "\n      && ") "gold_" net(name[i]) " == gate_" net(name[i])
    }
    print "  wire outputs_equal = " text ";"
    print ""
    print "  always @* assert (outputs_equal);"
    print ""
    print "endmodule"
}
