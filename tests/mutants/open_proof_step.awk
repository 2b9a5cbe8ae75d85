# ----------------------------------------------------------------------------
# open_proof_step.awk : reset and induction step check of a claim
# ----------------------------------------------------------------------------

# Both copies read one shared state, except the bits that a lemma lets
# differ, which the mutated copy takes from free inputs. A register with an
# asynchronous reset (NAME.r, NAME.v) reads as its reset value and loads it
# while the reset is asserted, as async2sync models it.

function fail(message) {
    print "open_proof_step: " message > "/dev/stderr"
    failed = 1
    exit 1
}

function net(name) {
    gsub(/[^A-Za-z0-9_]/, "_", name)
    return name
}

function port(name) {
    return (name ~ /^[A-Za-z_][A-Za-z0-9_]*$/) ? name : "\\" name " "
}

function bits(range,    part) {
    gsub(/[^0-9:]/, "", range)
    split(range, part, ":")
    return part[1] - part[2] + 1
}

# the longest register name at the start of text, which may itself end in
# an index such as captured[0]; the rest is a bit select
function register_of(text,    length_at) {
    for (length_at = length(text); length_at > 0; length_at--) {
        if (substr(text, 1, length_at) in width) return substr(text, 1, length_at)
    }
    fail("no register in " text)
}

# an expression over registers, such as relative_valid&&relative_place!=0,
# in one copy and one phase
function expression(text, copy, phase,    result, word, name) {
    result = ""
    while (text != "") {
        if (match(text, /^[A-Za-z_][A-Za-z0-9_.]*(\[[0-9:]+\])*/)) {
            word = substr(text, 1, RLENGTH)
            text = substr(text, RLENGTH + 1)
            name = register_of(word)
            result = result copy "_" phase "_" net(name) substr(word, length(name) + 1)
        } else {
            result = result substr(text, 1, 1)
            text = substr(text, 2)
        }
    }
    return "(" result ")"
}

# A lemma's body is a register or its bit select, which may differ between
# the copies. Any other body is a relation that must hold in each copy.
function lemma(text) {
    return match(text, /^[A-Za-z_][A-Za-z0-9_.]*(\[[0-9:]+\])*$/) > 0
}

# the lemmas and relations of one phase, each as a wire, and their AND
function invariant(phase,    i, n, item, part, condition, body, all) {
    all = ""
    n = split(lemmas, item, ",")
    for (i = 1; i <= n; i++) {
        if (item[i] == "-" || item[i] == "") continue
        if (split(item[i], part, "=>") != 2) fail("bad lemma " item[i])
        condition = expression(part[1], "gold", phase)
        if (lemma(part[2])) {
            body = "!" condition " || " expression(part[2], "gold", phase) " == " expression(part[2], "gate", phase)
        } else {
            body = "(!" condition " || " expression(part[2], "gold", phase) ")" \
                   "\n      && (!" expression(part[1], "gate", phase) " || " expression(part[2], "gate", phase) ")"
        }
        printf "  wire held_%s_%d = %s;\n", phase, i, body
        all = all (all == "" ? "" : " && ") "held_" phase "_" i
    }
    return (all == "") ? "1'b1" : all
}

FILENAME == ARGV[1] {
    alias[$1] = 1
    next
}

FNR == 1 { next }

{
    direction = $1
    range = $2
    name = $3
    if (name ~ /\.[cdv]$/) next
    if (name ~ /\.r$/) {
        reset[substr(name, 1, length(name) - 2)] = 1
        next
    }
    if (name ~ /\.q$/) {
        register = substr(name, 1, length(name) - 2)
        if (register in alias) next
        width[register] = bits(range)
        state[++states] = register
        if (net(register) in seen) fail("two registers read as " net(register))
        seen[net(register)] = 1
    } else if (direction == "input") {
        input_range[++inputs] = range
        input_name[inputs] = name
    } else {
        output_range[++outputs] = range
        output_name[outputs] = name
    }
}

END {
    if (failed) exit 1

    # bits that a lemma lets differ, as a mask per register
    n = split(lemmas, item, ",")
    for (i = 1; i <= n; i++) {
        if (item[i] == "-" || item[i] == "") continue
        split(item[i], part, "=>")
        if (!lemma(part[2])) continue
        name = register_of(part[2])
        select = substr(part[2], length(name) + 1)
        if (!(name in mask)) mask[name] = sprintf("%0" width[name] "d", 0)
        high = width[name] - 1
        low = 0
        if (select != "") {
            gsub(/\[|\]/, "", select)
            if (split(select, limit, ":") == 2) {
                high = limit[1]
                low = limit[2]
            } else {
                high = low = select
            }
        }
        for (bit = low; bit <= high; bit++) {
            position = width[name] - bit
            mask[name] = substr(mask[name], 1, position - 1) "1" substr(mask[name], position + 1)
        }
    }

    print "`default_nettype none"
    print ""
    print "module open_proof_step ("
    print "  input wire [0:0] base,"
    for (i = 1; i <= inputs; i++) {
        printf "  input wire %s %s,\n", input_range[i], input_name[i]
    }
    for (i = 1; i <= states; i++) {
        name = state[i]
        printf "  input wire [%d:0] state_%s,\n", width[name] - 1, net(name)
        if (name in mask) printf "  input wire [%d:0] free_%s,\n", width[name] - 1, net(name)
    }
    print "  output wire bad"
    print ");"
    print ""
    print "  wire rst_n_step = base ? 1'b0 : rst_n;"
    print ""
    for (i = 1; i <= states; i++) {
        name = state[i]
        w = width[name] - 1
        id = net(name)
        printf "  wire [%d:0] gold_s_%s = state_%s;\n", w, id, id
        if (name in mask) {
            printf "  localparam [%d:0] MASK_%s = %d'b%s;\n", w, id, width[name], mask[name]
            printf "  wire [%d:0] gate_s_%s = base ? state_%s : (state_%s & ~MASK_%s) | (free_%s & MASK_%s);\n", w, id, id, id, id, id, id
        } else {
            printf "  wire [%d:0] gate_s_%s = state_%s;\n", w, id, id
        }
        for (side = 1; side <= 2; side++) {
            copy = (side == 1) ? "gold" : "gate"
            printf "  wire [%d:0] %s_q_%s;\n  wire [%d:0] %s_d_%s;\n  wire [%d:0] %s_n_%s;\n", w, copy, id, w, copy, id, w, copy, id
            if (name in reset) {
                printf "  wire %s_r_%s;\n  wire [%d:0] %s_v_%s;\n", copy, id, w, copy, id
                printf "  assign %s_q_%s = %s_r_%s ? %s_v_%s : %s_s_%s;\n", copy, id, copy, id, copy, id, copy, id
                printf "  assign %s_n_%s = %s_r_%s ? %s_v_%s : %s_d_%s;\n", copy, id, copy, id, copy, id, copy, id
            } else {
                printf "  assign %s_q_%s = %s_s_%s;\n", copy, id, copy, id
                printf "  assign %s_n_%s = %s_d_%s;\n", copy, id, copy, id
            }
        }
    }
    for (i = 1; i <= outputs; i++) {
        printf "  wire %s gold_%s;\n  wire %s gate_%s;\n", output_range[i], net(output_name[i]), output_range[i], net(output_name[i])
    }

    for (side = 1; side <= 2; side++) {
        copy = (side == 1) ? "gold" : "gate"
        printf "\n  %s u_%s (\n", copy, copy
        for (i = 1; i <= inputs; i++) {
            value = (input_name[i] == "rst_n") ? "rst_n_step" : input_name[i]
            printf "    .%s(%s),\n", port(input_name[i]), value
        }
        for (i = 1; i <= outputs; i++) {
            printf "    .%s(%s_%s),\n", port(output_name[i]), copy, net(output_name[i])
        }
        for (i = 1; i <= states; i++) {
            name = state[i]
            if (name in reset) {
                printf "    .%s(%s_r_%s),\n", port(name ".r"), copy, net(name)
                printf "    .%s(%s_v_%s),\n", port(name ".v"), copy, net(name)
            }
            printf "    .%s(%s_q_%s),\n", port(name ".q"), copy, net(name)
            printf "    .%s(%s_d_%s)%s\n", port(name ".d"), copy, net(name), (i < states) ? "," : ""
        }
        print "  );"
    }

    print ""
    text = ""
    for (i = 1; i <= outputs; i++) {
        text = text (text == "" ? "" : "\n      && ") "gold_" net(output_name[i]) " == gate_" net(output_name[i])
    }
    print "  wire outputs_equal = " text ";"
    text = ""
    for (i = 1; i <= states; i++) {
        id = net(state[i])
        if (state[i] in mask) {
            printf "  wire same_%s = ((gold_n_%s ^ gate_n_%s) & ~MASK_%s) == 0;\n", id, id, id, id
        } else {
            printf "  wire same_%s = gold_n_%s == gate_n_%s;\n", id, id, id
        }
        text = text (text == "" ? "" : "\n      && ") "same_" id
    }
    print "  wire state_equal = " text ";"
    text = invariant("s")
    print "  wire invariant_now = " text ";"
    text = invariant("n")
    print "  wire invariant_next = " text ";"
    print ""
    print "  assign bad = (base || invariant_now) && !(outputs_equal && state_equal && invariant_next);"
    print ""
    print "endmodule"
}
