// Bench arithmetic: rotation, cross-spectrum, vectoring and loop filter
package tru_tb_pkg;

    // Each function here touches nothing outside itself, so that the simulator can build it once
    // instead of inlining it at every call, which keeps the bench quick to build.

    function automatic int cordic_angle(int i);
        /* verilator no_inline_task */
        case (i)
            0: return 8192;
            1: return 4836;
            2: return 2555;
            3: return 1297;
            4: return 651;
            5: return 326;
            6: return 163;
            7: return 81;
            8: return 41;
            9: return 20;
            10: return 10;
            11: return 5;
            12: return 3;
            13: return 1;
            14: return 1;
            default: return 0;
        endcase
    endfunction

    // Number formats

    function automatic longint rnd(longint value, int shift);
        /* verilator no_inline_task */
        if (shift == 0)
            return value;
        return (value + (64'sd1 <<< (shift - 1))) >>> shift;
    endfunction

    function automatic longint sat(longint value, int width);
        /* verilator no_inline_task */
        longint high;
        longint low;
        high = (64'sd1 <<< (width - 1)) - 1;
        low = -(64'sd1 <<< (width - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic longint wrap(longint value, int width);
        /* verilator no_inline_task */
        longint masked;
        masked = value & ((64'sd1 <<< width) - 1);
        if (masked >= (64'sd1 <<< (width - 1)))
            masked = masked - (64'sd1 <<< width);
        return masked;
    endfunction

    function automatic int bitrev6(int t);
        /* verilator no_inline_task */
        int r;
        r = 0;
        for (int b = 0; b < 6; b++)
            r = r | (((t >> b) & 1) << (5 - b));
        return r;
    endfunction

    function automatic int signed_bin(int k);
        /* verilator no_inline_task */
        return (k < 32) ? k : k - 64;
    endfunction

    // Ramp and rotation

    // Ramp phase rounded to 10 bits, for the quarter-wave table
    function automatic int ramp_index(int k, int slope);
        /* verilator no_inline_task */
        int phase;
        phase = int'((longint'(signed_bin(k)) * longint'(slope)) & 64'hffff);
        return ((phase + 32) >> 6) % 1024;
    endfunction

    // x holds {real, imag} of 14 bits, the result {real, imag} of 16 bits
    function automatic bit [31:0] rotate_bin(bit [27:0] x, int c, int s);
        /* verilator no_inline_task */
        longint xr;
        longint xi;
        longint yr;
        longint yi;
        xr = wrap(longint'(x[27:14]), 14);
        xi = wrap(longint'(x[13:0]), 14);
        yr = sat(rnd(xr * c - xi * s, 10), 16);
        yi = sat(rnd(xr * s + xi * c, 10), 16);
        return {yr[15:0], yi[15:0]};
    endfunction

    // Cross-spectrum, with held bins {real, imag} of 16 bits and decision bins of 11 bits

    function automatic void xspec_p(logic [31:0] held, logic [21:0] dec, output longint pr, output longint pi);
        /* verilator no_inline_task */
        longint xr;
        longint xi;
        longint dr;
        longint di;
        xr = wrap(longint'(held[31:16]), 16);
        xi = wrap(longint'(held[15:0]), 16);
        dr = wrap(longint'(dec[21:11]), 11);
        di = wrap(longint'(dec[10:0]), 11);
        pr = sat(rnd(xr * dr + xi * di, 8), 10);
        pi = sat(rnd(xi * dr - xr * di, 8), 10);
    endfunction

    // Both arrays are in bin order
    function automatic void xspec_c(logic [31:0] held [64], logic [21:0] dec [64], output longint cr, output longint ci);
        /* verilator no_inline_task */
        longint pr [64];
        longint pi [64];
        cr = 0;
        ci = 0;
        /* verilator unroll_disable */
        for (int k = 0; k < 64; k++)
            xspec_p(held[k], dec[k], pr[k], pi[k]);
        /* verilator unroll_disable */
        for (int k = 0; k < 64; k++) begin
            if (k != 31) begin
                cr = cr + pr[(k + 1) % 64] * pr[k] + pi[(k + 1) % 64] * pi[k];
                ci = ci + pi[(k + 1) % 64] * pr[k] - pr[(k + 1) % 64] * pi[k];
            end
        end
    endfunction

    // Vectoring

    function automatic int redundant_sign_bits(longint value);
        /* verilator no_inline_task */
        int count;
        longint sign;
        count = 0;
        sign = (value >>> 26) & 1;
        for (int b = 25; b >= 0; b--) begin
            if (((value >>> b) & 1) != sign)
                break;
            count++;
        end
        return count;
    endfunction

    function automatic int vector_angle(longint cr, longint ci);
        /* verilator no_inline_task */
        int z;
        longint x0;
        longint y0;
        longint x;
        longint y;
        longint a;
        longint xn;
        longint yn;
        if (cr == 0 && ci == 0)
            return 0;
        z = redundant_sign_bits(cr);
        if (redundant_sign_bits(ci) < z)
            z = redundant_sign_bits(ci);
        x0 = wrap(cr <<< z, 27) >>> 11;
        y0 = wrap(ci <<< z, 27) >>> 11;

        if (x0 < 0) begin
            x = -x0;
            y = -y0;
            a = 32768;
        end else begin
            x = x0;
            y = y0;
            a = 0;
        end

        for (int i = 0; i < 16; i++) begin
            if (y >= 0) begin
                xn = x + (y >>> i);
                yn = y - (x >>> i);
                a = a + cordic_angle(i);
            end else begin
                xn = x - (y >>> i);
                yn = y + (x >>> i);
                a = a - cordic_angle(i);
            end
            x = wrap(xn, 20);
            y = wrap(yn, 20);
        end
        return int'(wrap(a, 16));
    endfunction

    // Loop filter, acc and integ as 24-bit values with 8 fraction bits

    function automatic void loop_step(inout longint acc, inout longint integ, input int e,
                                      input int kp, input int ki, input bit freeze);
                                          /* verilator no_inline_task */
        longint u;
        if (freeze)
            return;
        u = sat(-longint'(e), 16);
        integ = sat(integ + rnd(u * 256, ki), 24);
        acc = sat(acc + rnd(u * 256, kp) + integ, 24);
    endfunction

endpackage
