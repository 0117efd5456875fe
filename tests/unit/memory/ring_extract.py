"""Writes the output ring of rtl/output_buffer.sv as a module of its own
(ring_stage), with the section's signals as ports, for the equivalence proof.
Usage: extract.py OUTPUT_BUFFER_SV OUT_SV"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
begin = text.index("    // Output ring\n")
end = text.index("    // Macros\n")
body = text[begin:end]
ports = {"sym_valid", "sym_data", "sym_index", "flush", "read_capture", "arrival_word", "sym_ready",
         "transfer", "skid_count", "taken"}
declarations = []
for line in text[:begin].splitlines():
    match = re.match(r"\s*logic\b.*?(\w+);\s*$", line)
    if match and match.group(1) not in ports and re.search(r"\b%s\b" % match.group(1), body):
        declarations.append(line)
params = [line for line in text[:begin].splitlines() if re.match(r"\s*localparam int (SKID_DEPTH|OUTPUT_SLOTS)", line)]
if "sym_ready" not in body or not params:
    sys.exit("extract.py: the output ring section was not found as expected")
head = """module ring_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        read_capture,
    input  logic [31:0] arrival_word,
    input  logic        sym_ready,
    output logic        sym_valid,
    output logic [15:0] sym_data,
    output logic [15:0] sym_index,
    output logic [1:0]  skid_count,
    output logic        taken
);
"""
with open(target, "w") as out:
    out.write("// Written by tests/unit/memory/ring_extract.py from rtl/output_buffer.sv\n")
    out.write(head + "\n".join(params) + "\n    logic transfer;\n" + "\n".join(declarations) + "\n")
    out.write("    assign transfer = sym_valid & sym_ready;\n\n" + body + "endmodule\n")
