"""Writes a copy of the lane whose finish takes each pixel three cycles late.

The calibration that the finish reads is then replaced by the next pixel's
before it is used, which the testbench's lane probes must report.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

delay = """    reg [2:0]  retire_late;
    reg [15:0] phase_late [0:2];
    reg [15:0] amplitude_late [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_late <= 3'd0;
        end else begin
            retire_late <= {retire_late[1:0], retire};
        end
    end

    always @(posedge clk) begin
        phase_late[0] <= update_phase;
        phase_late[1] <= phase_late[0];
        phase_late[2] <= phase_late[1];
        amplitude_late[0] <= update_amplitude;
        amplitude_late[1] <= amplitude_late[0];
        amplitude_late[2] <= amplitude_late[1];
    end

"""
edits = [
    ("    fit_finish u_finish (\n", delay + "    fit_finish u_finish (\n"),
    (".fin_valid     (retire),", ".fin_valid     (retire_late[2]),"),
    (".fin_phase     (update_phase),", ".fin_phase     (phase_late[2]),"),
    (".fin_amplitude (update_amplitude),", ".fin_amplitude (amplitude_late[2]),"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"finish_damage: '{old.strip()}' not found once in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
