// Cosine and sine of a 9-bit phase index, Q1.11, from one quarter-wave table
module cid_sincos (
    input  wire [8:0]  index,
    output wire [11:0] cosine,
    output wire [11:0] sine
);

    function [10:0] quarter;
        input [7:0] position;
        begin
            case (position)
            8'd0: quarter = 11'd2047;
            8'd1: quarter = 11'd2047;
            8'd2: quarter = 11'd2046;
            8'd3: quarter = 11'd2046;
            8'd4: quarter = 11'd2045;
            8'd5: quarter = 11'd2043;
            8'd6: quarter = 11'd2041;
            8'd7: quarter = 11'd2039;
            8'd8: quarter = 11'd2037;
            8'd9: quarter = 11'd2035;
            8'd10: quarter = 11'd2032;
            8'd11: quarter = 11'd2028;
            8'd12: quarter = 11'd2025;
            8'd13: quarter = 11'd2021;
            8'd14: quarter = 11'd2017;
            8'd15: quarter = 11'd2012;
            8'd16: quarter = 11'd2008;
            8'd17: quarter = 11'd2003;
            8'd18: quarter = 11'd1997;
            8'd19: quarter = 11'd1992;
            8'd20: quarter = 11'd1986;
            8'd21: quarter = 11'd1979;
            8'd22: quarter = 11'd1973;
            8'd23: quarter = 11'd1966;
            8'd24: quarter = 11'd1959;
            8'd25: quarter = 11'd1951;
            8'd26: quarter = 11'd1944;
            8'd27: quarter = 11'd1936;
            8'd28: quarter = 11'd1927;
            8'd29: quarter = 11'd1919;
            8'd30: quarter = 11'd1910;
            8'd31: quarter = 11'd1901;
            8'd32: quarter = 11'd1891;
            8'd33: quarter = 11'd1881;
            8'd34: quarter = 11'd1871;
            8'd35: quarter = 11'd1861;
            8'd36: quarter = 11'd1850;
            8'd37: quarter = 11'd1840;
            8'd38: quarter = 11'd1828;
            8'd39: quarter = 11'd1817;
            8'd40: quarter = 11'd1805;
            8'd41: quarter = 11'd1793;
            8'd42: quarter = 11'd1781;
            8'd43: quarter = 11'd1769;
            8'd44: quarter = 11'd1756;
            8'd45: quarter = 11'd1743;
            8'd46: quarter = 11'd1729;
            8'd47: quarter = 11'd1716;
            8'd48: quarter = 11'd1702;
            8'd49: quarter = 11'd1688;
            8'd50: quarter = 11'd1674;
            8'd51: quarter = 11'd1659;
            8'd52: quarter = 11'd1644;
            8'd53: quarter = 11'd1629;
            8'd54: quarter = 11'd1614;
            8'd55: quarter = 11'd1598;
            8'd56: quarter = 11'd1582;
            8'd57: quarter = 11'd1566;
            8'd58: quarter = 11'd1550;
            8'd59: quarter = 11'd1533;
            8'd60: quarter = 11'd1517;
            8'd61: quarter = 11'd1500;
            8'd62: quarter = 11'd1483;
            8'd63: quarter = 11'd1465;
            8'd64: quarter = 11'd1447;
            8'd65: quarter = 11'd1430;
            8'd66: quarter = 11'd1411;
            8'd67: quarter = 11'd1393;
            8'd68: quarter = 11'd1375;
            8'd69: quarter = 11'd1356;
            8'd70: quarter = 11'd1337;
            8'd71: quarter = 11'd1318;
            8'd72: quarter = 11'd1299;
            8'd73: quarter = 11'd1279;
            8'd74: quarter = 11'd1259;
            8'd75: quarter = 11'd1239;
            8'd76: quarter = 11'd1219;
            8'd77: quarter = 11'd1199;
            8'd78: quarter = 11'd1179;
            8'd79: quarter = 11'd1158;
            8'd80: quarter = 11'd1137;
            8'd81: quarter = 11'd1116;
            8'd82: quarter = 11'd1095;
            8'd83: quarter = 11'd1074;
            8'd84: quarter = 11'd1052;
            8'd85: quarter = 11'd1031;
            8'd86: quarter = 11'd1009;
            8'd87: quarter = 11'd987;
            8'd88: quarter = 11'd965;
            8'd89: quarter = 11'd943;
            8'd90: quarter = 11'd920;
            8'd91: quarter = 11'd898;
            8'd92: quarter = 11'd875;
            8'd93: quarter = 11'd852;
            8'd94: quarter = 11'd830;
            8'd95: quarter = 11'd807;
            8'd96: quarter = 11'd783;
            8'd97: quarter = 11'd760;
            8'd98: quarter = 11'd737;
            8'd99: quarter = 11'd713;
            8'd100: quarter = 11'd690;
            8'd101: quarter = 11'd666;
            8'd102: quarter = 11'd642;
            8'd103: quarter = 11'd618;
            8'd104: quarter = 11'd594;
            8'd105: quarter = 11'd570;
            8'd106: quarter = 11'd546;
            8'd107: quarter = 11'd522;
            8'd108: quarter = 11'd497;
            8'd109: quarter = 11'd473;
            8'd110: quarter = 11'd449;
            8'd111: quarter = 11'd424;
            8'd112: quarter = 11'd399;
            8'd113: quarter = 11'd375;
            8'd114: quarter = 11'd350;
            8'd115: quarter = 11'd325;
            8'd116: quarter = 11'd300;
            8'd117: quarter = 11'd275;
            8'd118: quarter = 11'd251;
            8'd119: quarter = 11'd226;
            8'd120: quarter = 11'd201;
            8'd121: quarter = 11'd176;
            8'd122: quarter = 11'd151;
            8'd123: quarter = 11'd126;
            8'd124: quarter = 11'd100;
            8'd125: quarter = 11'd75;
            8'd126: quarter = 11'd50;
            8'd127: quarter = 11'd25;
            8'd128: quarter = 11'd0;
            default: quarter = 11'd0;
            endcase
        end
    endfunction

    function [11:0] fold;
        input [8:0] phase;
        reg [7:0] offset;
        reg [10:0] magnitude;
        begin
            if (phase[7]) begin
                offset = 8'd128 - {1'b0, phase[6:0]};
            end else begin
                offset = {1'b0, phase[6:0]};
            end
            magnitude = quarter(offset);
            if (phase[8] ^ phase[7]) begin
                fold = 12'd0 - {1'b0, magnitude};
            end else begin
                fold = {1'b0, magnitude};
            end
        end
    endfunction

    wire [8:0] sine_index = index - 9'd128;

    assign cosine = fold(index);
    assign sine = fold(sine_index);

endmodule
