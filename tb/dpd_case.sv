`timescale 1ns/1ps
// ============================================================================
// dpd_case.sv : reference vectors of one bench case
// ============================================================================
class dpd_case;

    string       name;
    string       dir;
    string       problem;

    bit   [31:0] params       [10];
    bit   [63:0] ref_lines    [$];
    bit   [31:0] lane_a_lines [$];
    bit   [31:0] lane_b_lines [$];
    bit   [39:0] coefs        [48];

    bit   [63:0] scratch      [$];

    function new(string root, string case_name);
        name    = case_name;
        dir     = {root, "/", case_name};
        problem = "";
    endfunction

    // ------------------------------------------------------------------------
    // Parameters
    // ------------------------------------------------------------------------
    function int rows();        return int'(params[0]); endfunction
    function int delay_a();     return int'(params[1]); endfunction
    function int delay_b();     return int'(params[2]); endfunction
    function int pre_ref();     return int'(params[3]); endfunction
    function int pre_a();       return int'(params[4]); endfunction
    function int pre_b();       return int'(params[5]); endfunction
    function int n_ref();       return int'(params[6]); endfunction
    function int n_a();         return int'(params[7]); endfunction
    function int n_b();         return int'(params[8]); endfunction
    function bit [5:0] flags(); return params[9][5:0];  endfunction

    // Lines of each stream that the capture window needs
    function int ref_window(); return pre_ref() + 1024;             endfunction
    function int a_window();   return pre_ref() + delay_a() + 1024; endfunction
    function int b_window();   return pre_ref() + delay_b() + 1024; endfunction

    // ------------------------------------------------------------------------
    // Hex file reader
    // ------------------------------------------------------------------------
    // One value a line; text after // or # and blank lines are skipped, and
    // anything else ends the load with a problem.
    function bit read_hex(string file, int bits);
        int        fd;
        int        line_number;
        string     line;
        bit [63:0] value;
        int        digits;
        int        state;
        int        digit;
        byte       ch;

        scratch.delete();
        fd = $fopen({dir, "/", file}, "r");
        if (fd == 0) begin
            problem = $sformatf("cannot open %s/%s", dir, file);
            return 0;
        end

        line_number = 0;
        while ($fgets(line, fd) > 0) begin
            line_number++;
            value  = 0;
            digits = 0;
            state  = 0;
            for (int i = 0; i < line.len(); i++) begin
                ch = line.getc(i);
                if (ch == "#") break;
                if (ch == "/" && i + 1 < line.len() && line.getc(i + 1) == "/") break;
                if (ch == " " || ch == "\t" || ch == "\n" || ch == "\r") begin
                    if (state == 1) state = 2;
                    continue;
                end
                if (ch >= "0" && ch <= "9")      digit = ch - "0";
                else if (ch >= "a" && ch <= "f") digit = ch - "a" + 10;
                else if (ch >= "A" && ch <= "F") digit = ch - "A" + 10;
                else                             digit = -1;
                if (digit < 0 || state == 2 || digits == 16) begin
                    problem = $sformatf("%s/%s line %0d is not one hex value", dir, file, line_number);
                    $fclose(fd);
                    return 0;
                end
                value  = (value << 4) | 64'(digit);
                digits = digits + 1;
                state  = 1;
            end
            if (digits == 0) continue;
            if (bits < 64 && (value >> bits) != 0) begin
                problem = $sformatf("%s/%s line %0d is wider than %0d bits", dir, file, line_number, bits);
                $fclose(fd);
                return 0;
            end
            scratch.push_back(value);
        end
        $fclose(fd);
        return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Load and sanity checks
    // ------------------------------------------------------------------------
    function bit load();
        if (!read_hex("params.hex", 32)) return 0;
        if (scratch.size() != 10) begin
            problem = $sformatf("%s/params.hex holds %0d values, not 10", dir, scratch.size());
            return 0;
        end
        foreach (params[i]) params[i] = scratch[i][31:0];

        if (rows() < 24 || rows() > 1021 || delay_a() > 1023 || delay_b() > 1023 || params[9] > 63) begin
            problem = $sformatf("%s/params.hex: ROWS %0d, DELAY_A %0d, DELAY_B %0d or flags 0x%0h out of range",
                                dir, rows(), delay_a(), delay_b(), params[9]);
            return 0;
        end

        if (!read_hex("stim_ref.hex", 64)) return 0;
        if (scratch.size() != n_ref()) begin
            problem = $sformatf("%s/stim_ref.hex holds %0d lines, N_REF is %0d", dir, scratch.size(), n_ref());
            return 0;
        end
        ref_lines = scratch;

        if (!read_hex("stim_a.hex", 32)) return 0;
        if (scratch.size() != n_a()) begin
            problem = $sformatf("%s/stim_a.hex holds %0d lines, N_A is %0d", dir, scratch.size(), n_a());
            return 0;
        end
        lane_a_lines.delete();
        foreach (scratch[i]) lane_a_lines.push_back(scratch[i][31:0]);

        if (!read_hex("stim_b.hex", 32)) return 0;
        if (scratch.size() != n_b()) begin
            problem = $sformatf("%s/stim_b.hex holds %0d lines, N_B is %0d", dir, scratch.size(), n_b());
            return 0;
        end
        lane_b_lines.delete();
        foreach (scratch[i]) lane_b_lines.push_back(scratch[i][31:0]);

        if (!read_hex("expect.hex", 40)) return 0;
        if (scratch.size() != 48) begin
            problem = $sformatf("%s/expect.hex holds %0d lines, not 48", dir, scratch.size());
            return 0;
        end
        foreach (coefs[i]) coefs[i] = scratch[i][39:0];
        scratch.delete();

        // The observed count N0 + DELAY must still lie ahead when the start
        // takes effect, and every stream must cover its capture window.
        if (pre_ref() > n_ref() || n_ref() < ref_window()) begin
            problem = $sformatf("%s: PRE_REF %0d and N_REF %0d do not cover the reference window", dir, pre_ref(), n_ref());
            return 0;
        end
        if (pre_a() > pre_ref() + delay_a() || n_a() < a_window()) begin
            problem = $sformatf("%s: PRE_A %0d and N_A %0d do not fit DELAY_A %0d", dir, pre_a(), n_a(), delay_a());
            return 0;
        end
        if (pre_b() > pre_ref() + delay_b() || n_b() < b_window()) begin
            problem = $sformatf("%s: PRE_B %0d and N_B %0d do not fit DELAY_B %0d", dir, pre_b(), n_b(), delay_b());
            return 0;
        end
        return 1;
    endfunction

endclass
