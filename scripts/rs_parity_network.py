#!/usr/bin/env python3
"""Generate rtl/rs_parity_network.sv, the six-symbol RS(248,216) update network."""

import argparse
import sys
from pathlib import Path

FIELD_POLYNOMIAL = 0x11D
PARITY_SYMBOLS = 32
BEAT_SYMBOLS = 6


def field_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        if left & 0x100:
            left ^= FIELD_POLYNOMIAL
        right >>= 1
    return product


def generator_polynomial():
    # Roots alpha^0 to alpha^31, highest coefficient first
    generator = [1]
    root = 1
    for _ in range(PARITY_SYMBOLS):
        product = generator + [0]
        for index, coefficient in enumerate(generator):
            product[index + 1] ^= field_multiply(coefficient, root)
        generator = product
        root = field_multiply(root, 2)
    return generator


GENERATOR = generator_polynomial()


def generator_term(index):
    return GENERATOR[index] if 0 <= index <= PARITY_SYMBOLS else 0


def feedback_symbols(top, data):
    # Feedback symbol k of a six-symbol step, from the top parity symbols and the data
    feedback = []
    for step in range(BEAT_SYMBOLS):
        value = data[step] ^ top[step]
        for earlier in range(step):
            value ^= field_multiply(feedback[earlier], generator_term(step - earlier))
        feedback.append(value)
    return feedback


def shifted_parity(parity, feedback):
    # Parity after six steps, given the feedback symbols of those steps
    result = []
    for index in range(PARITY_SYMBOLS):
        value = parity[index + BEAT_SYMBOLS] if index + BEAT_SYMBOLS < PARITY_SYMBOLS else 0
        for step in range(BEAT_SYMBOLS):
            value ^= field_multiply(feedback[step], generator_term(index + BEAT_SYMBOLS - step))
        result.append(value)
    return result


# Vectors hold symbol 0 in their most significant byte, as on the line
def to_symbols(vector, count):
    return [(vector >> (8 * (count - 1 - index))) & 0xFF for index in range(count)]


def from_symbols(symbols):
    vector = 0
    for symbol in symbols:
        vector = vector << 8 | symbol
    return vector


def data_term(data):
    return from_symbols(feedback_symbols([0] * BEAT_SYMBOLS, to_symbols(data, BEAT_SYMBOLS)))


def parity_next(parity, feedback):
    return from_symbols(shifted_parity(to_symbols(parity, PARITY_SYMBOLS), to_symbols(feedback, BEAT_SYMBOLS)))


def state_term(parity, feedback):
    top = to_symbols(parity_next(parity, feedback), PARITY_SYMBOLS)[:BEAT_SYMBOLS]
    return from_symbols(feedback_symbols(top, [0] * BEAT_SYMBOLS))


def matrix_rows(function, input_widths, output_width):
    # Superposition: column j of the map is its value for input bit j alone
    total = sum(input_widths)
    rows = [0] * output_width
    for column in range(total):
        inputs = []
        position = column
        for width in reversed(input_widths):
            inputs.insert(0, (1 << position) if 0 <= position < width else 0)
            position -= width
        value = function(*inputs)
        for row in range(output_width):
            if value >> row & 1:
                rows[row] |= 1 << column
    return rows


def encode_beats(symbols):
    # Reference for the generated maps: the retimed loop of the encoder over whole beats
    parity = 0
    feedback = 0
    for start in range(0, len(symbols), BEAT_SYMBOLS):
        data = from_symbols(symbols[start:start + BEAT_SYMBOLS])
        parity, feedback = parity_next(parity, feedback), data_term(data) ^ state_term(parity, feedback)
    return to_symbols(parity_next(parity, feedback), PARITY_SYMBOLS)


def serial_parity(symbols):
    parity = [0] * PARITY_SYMBOLS
    for symbol in symbols:
        feedback = symbol ^ parity[0]
        parity = parity[1:] + [0]
        for index in range(PARITY_SYMBOLS):
            parity[index] ^= field_multiply(feedback, GENERATOR[index + 1])
    return parity


def check_maps():
    # Compare the beat-wise loop with the serial encoder on a few blocks
    seed = 0x2545F491
    for length in (216, 6, 60, 120):
        symbols = []
        for _ in range(length):
            seed = (seed * 1103515245 + 12345) & 0x7FFFFFFF
            symbols.append(seed >> 16 & 0xFF)
        if encode_beats(symbols) != serial_parity(symbols):
            sys.exit("rs_parity_network: beat-wise loop differs from the serial encoder, length %d" % length)


def emit_rows(lines, output, rows, source, width):
    # Each output bit is the XOR of the source bits that its mask selects
    for index, row in enumerate(rows):
        lines.append("  assign %s[%d] = ^(%s & %d'h%0*x);" % (output, index, source, width, (width + 3) // 4, row))


def generate():
    data_rows = matrix_rows(data_term, [48], 48)
    parity_rows = matrix_rows(parity_next, [256, 48], 256)
    state_rows = matrix_rows(state_term, [256, 48], 48)

    # The top six parity symbols never reach the next state, so only the
    # other 26 are held and read
    held = 208 + 48
    for row in parity_rows + state_rows:
        if row >> held:
            sys.exit("rs_parity_network: the top parity symbols are read")

    lines = [
        "// Generated by scripts/rs_parity_network.py, do not edit",
        "",
        "module rs_parity_network (",
        "  input  logic [47:0]  data,",
        "  input  logic [207:0] parity,",
        "  input  logic [47:0]  feedback,",
        "  output logic [47:0]  data_term,",
        "  output logic [47:0]  state_term,",
        "  output logic [255:0] parity_next",
        ");",
        "",
        "  logic [255:0] state;",
        "",
        "  assign state = {parity, feedback};",
        "",
        "  // feedback symbols of the data alone",
    ]
    emit_rows(lines, "data_term", data_rows, "data", 48)
    lines += ["", "  // feedback symbols carried over from the parity and the last feedback"]
    emit_rows(lines, "state_term", state_rows, "state", held)
    lines += ["", "  // parity six symbols on"]
    emit_rows(lines, "parity_next", parity_rows, "state", held)
    lines += ["", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", default=str(Path(__file__).resolve().parents[1] / "rtl" / "rs_parity_network.sv"))
    arguments = parser.parse_args()
    print("rs_parity_network: checking the six-symbol maps against the serial encoder")
    check_maps()
    Path(arguments.output).write_text(generate())
    print("rs_parity_network: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
