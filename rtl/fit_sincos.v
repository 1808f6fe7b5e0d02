// Cosine and sine of a 6-bit angle (64 steps a turn) in signed Q1.14.
module fit_sincos (
    input  wire        [5:0]  angle,
    output wire signed [15:0] cosine,
    output wire signed [15:0] sine
);

    function signed [15:0] sine_entry;
        input [5:0] index;
        case (index)
            6'd0 : sine_entry =  16'sd0;
            6'd1 : sine_entry =  16'sd1606;
            6'd2 : sine_entry =  16'sd3196;
            6'd3 : sine_entry =  16'sd4756;
            6'd4 : sine_entry =  16'sd6270;
            6'd5 : sine_entry =  16'sd7723;
            6'd6 : sine_entry =  16'sd9102;
            6'd7 : sine_entry =  16'sd10394;
            6'd8 : sine_entry =  16'sd11585;
            6'd9 : sine_entry =  16'sd12665;
            6'd10: sine_entry =  16'sd13623;
            6'd11: sine_entry =  16'sd14449;
            6'd12: sine_entry =  16'sd15137;
            6'd13: sine_entry =  16'sd15679;
            6'd14: sine_entry =  16'sd16069;
            6'd15: sine_entry =  16'sd16305;
            6'd16: sine_entry =  16'sd16384;
            6'd17: sine_entry =  16'sd16305;
            6'd18: sine_entry =  16'sd16069;
            6'd19: sine_entry =  16'sd15679;
            6'd20: sine_entry =  16'sd15137;
            6'd21: sine_entry =  16'sd14449;
            6'd22: sine_entry =  16'sd13623;
            6'd23: sine_entry =  16'sd12665;
            6'd24: sine_entry =  16'sd11585;
            6'd25: sine_entry =  16'sd10394;
            6'd26: sine_entry =  16'sd9102;
            6'd27: sine_entry =  16'sd7723;
            6'd28: sine_entry =  16'sd6270;
            6'd29: sine_entry =  16'sd4756;
            6'd30: sine_entry =  16'sd3196;
            6'd31: sine_entry =  16'sd1606;
            6'd32: sine_entry =  16'sd0;
            6'd33: sine_entry = -16'sd1606;
            6'd34: sine_entry = -16'sd3196;
            6'd35: sine_entry = -16'sd4756;
            6'd36: sine_entry = -16'sd6270;
            6'd37: sine_entry = -16'sd7723;
            6'd38: sine_entry = -16'sd9102;
            6'd39: sine_entry = -16'sd10394;
            6'd40: sine_entry = -16'sd11585;
            6'd41: sine_entry = -16'sd12665;
            6'd42: sine_entry = -16'sd13623;
            6'd43: sine_entry = -16'sd14449;
            6'd44: sine_entry = -16'sd15137;
            6'd45: sine_entry = -16'sd15679;
            6'd46: sine_entry = -16'sd16069;
            6'd47: sine_entry = -16'sd16305;
            6'd48: sine_entry = -16'sd16384;
            6'd49: sine_entry = -16'sd16305;
            6'd50: sine_entry = -16'sd16069;
            6'd51: sine_entry = -16'sd15679;
            6'd52: sine_entry = -16'sd15137;
            6'd53: sine_entry = -16'sd14449;
            6'd54: sine_entry = -16'sd13623;
            6'd55: sine_entry = -16'sd12665;
            6'd56: sine_entry = -16'sd11585;
            6'd57: sine_entry = -16'sd10394;
            6'd58: sine_entry = -16'sd9102;
            6'd59: sine_entry = -16'sd7723;
            6'd60: sine_entry = -16'sd6270;
            6'd61: sine_entry = -16'sd4756;
            6'd62: sine_entry = -16'sd3196;
            6'd63: sine_entry = -16'sd1606;
        endcase
    endfunction

    assign cosine = sine_entry(angle + 6'd16);
    assign sine = sine_entry(angle);

endmodule
