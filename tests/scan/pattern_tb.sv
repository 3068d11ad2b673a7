`timescale 1ps/1ps

module pattern_tb;

`include "pattern_ports.vh"

    localparam int CODE_DRIVE_0 = 0;
    localparam int CODE_DRIVE_1 = 1;
    localparam int CODE_EXPECT_0 = 2;
    localparam int CODE_EXPECT_1 = 3;
    localparam int MAX_TIMES = 16;

    // signals of the vector file
    int signal_count;
    int signal_bit [];
    bit signal_input [];
    string signal_name [];

    // waveform tables
    int table_count;
    int table_period [];
    int table_times [][$];
    int wave_first [];
    int wave_count [];
    int event_time [$];
    int event_code [$];

    // cycles and segments
    int group_members [][];
    int cycle_table [$];
    int cycle_group [$];
    string cycle_characters [$];
    string segment_kind [$];
    int segment_load [$];
    int segment_unload [$];
    string segment_clock [$];
    int segment_first [$];
    int segment_cycles [$];

    // applied state
    byte current [];
    bit active [];
    int active_list [$];
    int previous_table;
    longint cycle_start;
    bit unsettled;

    // results
    longint compares;
    longint mismatches;
    int pattern_mismatches [int];
    int report_limit;
    bit stop_at_mismatch;
    bit stopped;
    int first_failing_pattern;
    string first_failure;

    function automatic int wave_index(int table_index, int signal, byte character);
        return (table_index * signal_count + signal) * 128 + int'(character);
    endfunction

    task automatic fail(string message);
        $display("pattern sim: FAIL, %s", message);
        $fatal(1);
    endtask

    task automatic read_vectors(string path);
        int file;
        int count;
        int index;
        int number;
        int period;
        int time_ps;
        int members;
        int member;
        int load;
        int unload;
        int segments;
        int cycles;
        int table_index;
        int group;
        int slot;
        int found;
        string word;
        string name;
        string direction;
        string character;
        string kind;
        string clock;
        string characters;
        int by_name [string];

        file = $fopen(path, "r");
        if (file == 0)
            fail({"cannot open ", path});
        count = $fscanf(file, "%s %d\n", word, number);
        if (count != 2 || word != "vectors" || number != 1)
            fail({path, " is not a vector file of format 1"});
        count = $fscanf(file, "%s %d %d %d %d %d\n", word, signal_count, table_count, number, segments, cycles);
        if (count != 6 || word != "counts")
            fail({path, " has no counts line"});
        group_members = new[number];

        for (index = 0; index < INPUT_BITS; index++)
            by_name[input_names[index]] = index;
        for (index = 0; index < OUTPUT_BITS; index++)
            by_name[output_names[index]] = INPUT_BITS + index;

        signal_bit = new[signal_count];
        signal_input = new[signal_count];
        signal_name = new[signal_count];
        current = new[signal_count];
        active = new[signal_count];
        for (index = 0; index < signal_count; index++) begin
            count = $fscanf(file, "%s %d %s %s\n", word, number, name, direction);
            if (count != 4 || word != "signal" || number != index)
                fail($sformatf("signal line %0d not understood", index));
            if (!by_name.exists(name))
                fail({"signal ", name, " is not a port of bonobo_idx"});
            signal_name[index] = name;
            signal_input[index] = direction == "in";
            if (signal_input[index] != (by_name[name] < INPUT_BITS))
                fail({"signal ", name, " has the wrong direction"});
            signal_bit[index] = signal_input[index] ? by_name[name] : by_name[name] - INPUT_BITS;
            by_name.delete(name);
            current[index] = "X";
        end
        foreach (input_names[index])
            if (by_name.exists(input_names[index]))
                fail({"input ", input_names[index], " is not driven by the patterns"});

        table_period = new[table_count];
        table_times = new[table_count];
        wave_first = new[table_count * signal_count * 128];
        wave_count = new[table_count * signal_count * 128];
        for (index = 0; index < table_count; index++) begin
            count = $fscanf(file, "%s %d %s %d\n", word, number, name, period);
            if (count != 4 || word != "table" || number != index)
                fail($sformatf("table line %0d not understood", index));
            table_period[index] = period;
        end

        count = $fscanf(file, "%s %d\n", word, number);
        if (count != 2 || word != "waves")
            fail("no waves line");
        for (index = 0; index < number; index++) begin
            count = $fscanf(file, "%s %d %d %s %d %s\n", word, table_index, member, character, time_ps, kind);
            if (count != 6 || word != "wave")
                fail($sformatf("wave line %0d not understood", index));
            slot = wave_index(table_index, member, character[0]);
            if (wave_count[slot] == 0)
                wave_first[slot] = event_time.size();
            else if (wave_first[slot] + wave_count[slot] != event_time.size())
                fail("the events of one waveform are not together");
            wave_count[slot]++;
            event_time.push_back(time_ps);
            case (kind)
                "D": event_code.push_back(CODE_DRIVE_0);
                "U": event_code.push_back(CODE_DRIVE_1);
                "L": event_code.push_back(CODE_EXPECT_0);
                "H": event_code.push_back(CODE_EXPECT_1);
                default: fail({"event ", kind, " not supported"});
            endcase
            if (signal_input[member] != (kind == "D" || kind == "U"))
                fail({"event ", kind, " on ", signal_name[member], ", which has the other direction"});
            found = 0;
            foreach (table_times[table_index][k])
                if (table_times[table_index][k] == time_ps)
                    found = 1;
            if (!found) begin
                if (table_times[table_index].size() == MAX_TIMES)
                    fail("too many event times in one table");
                table_times[table_index].push_back(time_ps);
                table_times[table_index].sort();
            end
        end

        for (index = 0; index < group_members.size(); index++) begin
            count = $fscanf(file, "%s %d %d", word, number, members);
            if (count != 3 || word != "group" || number != index)
                fail($sformatf("group line %0d not understood", index));
            group_members[index] = new[members];
            for (member = 0; member < members; member++)
                if ($fscanf(file, "%d", group_members[index][member]) != 1)
                    fail($sformatf("group line %0d is short", index));
        end

        for (index = 0; index < segments; index++) begin
            count = $fscanf(file, "%s %d %s %d %d %s %d\n", word, number, kind, load, unload, clock, members);
            if (count != 7 || word != "segment" || number != index)
                fail($sformatf("segment line %0d not understood", index));
            segment_kind.push_back(kind);
            segment_load.push_back(load);
            segment_unload.push_back(unload);
            segment_clock.push_back(clock);
            segment_first.push_back(cycle_table.size());
            segment_cycles.push_back(members);
            for (member = 0; member < members; member++) begin
                count = $fscanf(file, "%s %d %d %s\n", word, table_index, group, characters);
                if (count != 4 || word != "v" || characters.len() != group_members[group].size())
                    fail($sformatf("cycle %0d of segment %0d not understood", member, index));
                cycle_table.push_back(table_index);
                cycle_group.push_back(group);
                cycle_characters.push_back(characters);
            end
        end
        count = $fscanf(file, "%s\n", word);
        if (count != 1 || word != "end" || cycle_table.size() != cycles)
            fail({path, " is cut short"});
        $fclose(file);
    endtask

    // one tester cycle: inputs from one cycle of the vector file and expected outputs from another,
    // normally the same one
    task automatic apply_cycle(int drive_cycle, int strobe_cycle, int pattern, string where);
        int table_index;
        int group;
        int signal;
        int slot;
        int time_index;
        int code;
        int changes;
        longint event_at;
        int bucket_signal [MAX_TIMES][$];
        int bucket_code [MAX_TIMES][$];
        int keep [$];
        byte character;

        table_index = cycle_table[drive_cycle];
        group = cycle_group[drive_cycle];
        if (strobe_cycle >= 0 && (cycle_table[strobe_cycle] != table_index || cycle_group[strobe_cycle] != group))
            fail({where, ": the load and the unload cycles differ in their table or signals"});

        // A signal whose waveform repeats one drive needs no new event while its
        // character and the table stay the same, which saves most of the work.
        if (table_index != previous_table) begin
            active_list.delete();
            for (signal = 0; signal < signal_count; signal++) begin
                active[signal] = 1;
                active_list.push_back(signal);
            end
        end
        previous_table = table_index;
        foreach (group_members[group][member]) begin
            signal = group_members[group][member];
            if (signal_input[signal])
                character = cycle_characters[drive_cycle][member];
            else if (strobe_cycle >= 0)
                character = cycle_characters[strobe_cycle][member];
            else
                character = "X";
            current[signal] = character;
            if (!active[signal]) begin
                active[signal] = 1;
                active_list.push_back(signal);
            end
        end

        foreach (active_list[entry]) begin
            signal = active_list[entry];
            slot = wave_index(table_index, signal, current[signal]);
            for (int k = wave_first[slot]; k < wave_first[slot] + wave_count[slot]; k++)
                for (time_index = 0; time_index < table_times[table_index].size(); time_index++)
                    if (table_times[table_index][time_index] == event_time[k]) begin
                        bucket_signal[time_index].push_back(signal);
                        bucket_code[time_index].push_back(event_code[k]);
                    end
            if (wave_count[slot] > 1 || (wave_count[slot] == 1 && event_code[wave_first[slot]] >= CODE_EXPECT_0))
                keep.push_back(signal);
            else
                active[signal] = 0;
        end
        active_list = keep;

        // Simulation time only moves where it separates an input change from a
        // later event. The netlist has no delays, so a strobe sees the same
        // values at any time after the last change, and a drive that does not
        // change its input is no event at all. This halves the evaluations of
        // a shift cycle.
        for (time_index = 0; time_index < table_times[table_index].size(); time_index++) begin
            event_at = cycle_start + table_times[table_index][time_index];
            changes = 0;
            foreach (bucket_signal[time_index][entry]) begin
                signal = bucket_signal[time_index][entry];
                code = bucket_code[time_index][entry];
                if (code >= CODE_EXPECT_0) begin
                    settle(event_at);
                    compare(signal, code == CODE_EXPECT_1, pattern, where);
                end else if (inputs[signal_bit[signal]] != (code == CODE_DRIVE_1)) begin
                    changes++;
                end
            end
            if (changes > 0) begin
                settle(event_at);
                foreach (bucket_signal[time_index][entry]) begin
                    code = bucket_code[time_index][entry];
                    if (code < CODE_EXPECT_0)
                        inputs[signal_bit[bucket_signal[time_index][entry]]] = code == CODE_DRIVE_1;
                end
                unsettled = 1;
            end
        end
        cycle_start += table_period[table_index];
    endtask

    // let the netlist respond to the inputs written last, before time event_at
    task automatic settle(longint event_at);
        if (unsettled) begin
            #(event_at - $time);
            unsettled = 0;
        end
    endtask

    task automatic compare(int signal, bit expected, int pattern, string where);
        bit actual;
        actual = outputs[signal_bit[signal]];
        compares++;
        if (actual === expected)
            return;
        mismatches++;
        if (!pattern_mismatches.exists(pattern))
            pattern_mismatches[pattern] = 0;
        pattern_mismatches[pattern]++;
        if (first_failing_pattern < 0) begin
            first_failing_pattern = pattern;
            first_failure = $sformatf("%s expected %0d, got %0d, %s", signal_name[signal], expected, actual, where);
        end
        if (pattern_mismatches[pattern] <= report_limit)
            $display("pattern sim: STIL pattern %0d mismatch, %s expected %0d, got %0d, %s",
                     pattern, signal_name[signal], expected, actual, where);
        if (stop_at_mismatch)
            stopped = 1;
    endtask

    // apply a segment, optionally with the expected outputs of another one
    task automatic apply_segment(int drive_segment, int strobe_segment);
        int pattern;
        string where;
        if (strobe_segment >= 0 && segment_cycles[strobe_segment] != segment_cycles[drive_segment])
            fail($sformatf("segments %0d and %0d differ in length", drive_segment, strobe_segment));
        pattern = strobe_segment < 0 ? -1 :
                  segment_kind[strobe_segment] == "load_unload" ? segment_unload[strobe_segment] :
                  segment_load[strobe_segment];
        for (int k = 0; k < segment_cycles[drive_segment] && !stopped; k++) begin
            where = $sformatf("cycle %0d of %s segment %0d", k, segment_kind[drive_segment], drive_segment);
            apply_cycle(segment_first[drive_segment] + k,
                        strobe_segment < 0 ? -1 : segment_first[strobe_segment] + k, pattern, where);
        end
    endtask

    function automatic int find_segment(string kind, int load, int unload);
        foreach (segment_kind[index])
            if (segment_kind[index] == kind && (load < 0 || segment_load[index] == load)
                && (unload < 0 || segment_unload[index] == unload))
                return index;
        return -1;
    endfunction

    // the chain test, then one pattern, or every pattern for a negative one
    task automatic apply_selection(int pattern);
        int setup;
        int chain_load;
        int chain_unload;
        int load;
        int capture;
        int unload;
        if (pattern < 0) begin
            foreach (segment_kind[index])
                if (!stopped)
                    apply_segment(index, index);
            return;
        end
        setup = find_segment("setup", -1, -1);
        chain_load = find_segment("load_unload", 0, -1);
        chain_unload = find_segment("load_unload", -1, 0);
        if (setup < 0 || chain_load < 0 || chain_unload < 0)
            fail("the vectors have no setup or no chain test");
        apply_segment(setup, setup);
        apply_segment(chain_load, chain_load);
        if (pattern == 0) begin
            apply_segment(chain_unload, chain_unload);
            return;
        end
        load = find_segment("load_unload", pattern, -1);
        capture = find_segment("capture", pattern, -1);
        unload = find_segment("load_unload", -1, pattern);
        if (load < 0 || capture < 0 || unload < 0)
            fail($sformatf("pattern %0d is not in the vectors", pattern));
        apply_segment(load, chain_unload);
        apply_segment(capture, capture);
        apply_segment(unload, unload);
    endtask

    string vector_path;
    string fault_path;
    int fault_file;
    int first_fault;
    int last_fault;
    int parts;
    int part;
    int fault_number;
    int fault_index;
    string fault_id;
    string fault_class;
    int fault_pattern;
    string fault_instance;
    string fault_pin;
    string fault_named;
    int fault_value;
    int faults_run;
    int faults_failed;
    int faults_missed;
    int patterns_applied;
    longint start_compares;
    string outcome;

    initial begin
        inputs = '0;
        fault_select = 32'hFFFF_FFFF;
        previous_table = -1;
        cycle_start = 0;
        unsettled = 0;
        compares = 0;
        mismatches = 0;
        stopped = 0;
        first_failing_pattern = -1;
        if (!$value$plusargs("report=%d", report_limit))
            report_limit = 8;
        if (!$value$plusargs("vectors=%s", vector_path))
            fail("no +vectors= file given");
        read_vectors(vector_path);

        // fault-free run of every segment in the order of the STIL file
        if (!$value$plusargs("faults=%s", fault_path)) begin
            stop_at_mismatch = 0;
            patterns_applied = 0;
            foreach (segment_kind[index]) begin
                apply_segment(index, index);
                if (segment_kind[index] == "load_unload" && segment_unload[index] >= 0) begin
                    patterns_applied++;
                    if (pattern_mismatches.exists(segment_unload[index]))
                        $display("pattern sim: STIL pattern %0d, %0d mismatches", segment_unload[index],
                                 pattern_mismatches[segment_unload[index]]);
                end
            end
            $display("pattern sim: %0d patterns applied, %0d compares, %0d mismatches",
                     patterns_applied, compares, mismatches);
            if (mismatches > 0 || compares == 0)
                fail("the patterns do not pass on the netlist");
            $display("pattern sim: PASS");
            $finish;
        end else begin
            run_faults();
            $finish;
        end
    end

    // faults: chain test and the named pattern, until the first mismatch
    task automatic run_faults();
        if (!$value$plusargs("first=%d", first_fault))
            first_fault = 0;
        if (!$value$plusargs("last=%d", last_fault))
            last_fault = 32'h7FFF_FFFF;
        if (!$value$plusargs("parts=%d", parts))
            parts = 1;
        if (!$value$plusargs("part=%d", part))
            part = 0;
        fault_file = $fopen(fault_path, "r");
        if (fault_file == 0)
            fail({"cannot open ", fault_path});
        stop_at_mismatch = 1;
        faults_run = 0;
        faults_failed = 0;
        faults_missed = 0;
        while ($fscanf(fault_file, "%d %s %s %d %s %s %d %s\n", fault_index, fault_id, fault_class, fault_pattern,
                       fault_instance, fault_pin, fault_value, fault_named) == 8) begin
            if (fault_index < first_fault || fault_index > last_fault || fault_index % parts != part)
                continue;
            fault_select = fault_index;
            unsettled = 1;
            stopped = 0;
            first_failing_pattern = -1;
            start_compares = compares;
            previous_table = -1;
            apply_selection(fault_pattern);
            faults_run++;
            if (first_failing_pattern >= 0) begin
                faults_failed++;
                outcome = $sformatf("failed at STIL pattern %0d, %s", first_failing_pattern, first_failure);
            end else begin
                outcome = $sformatf("passed %0d compares in %s", compares - start_compares,
                                    fault_pattern < 0 ? "every pattern" : fault_pattern == 0 ? "the chain test" :
                                    $sformatf("the chain test and STIL pattern %0d", fault_pattern));
                if (fault_class == "DT" || fault_class == "DC")
                    faults_missed++;
            end
            $display("fault %s %s %s %0d %s %s: %s", fault_id, fault_instance, fault_pin, fault_value, fault_class,
                     fault_named, outcome);
            $fflush;
        end
        $fclose(fault_file);
        fault_select = 32'hFFFF_FFFF;
        $display("fault sim: %0d faults, %0d failed a compare, %0d passed, %0d of class DT or DC passed",
                 faults_run, faults_failed, faults_run - faults_failed, faults_missed);
        if (faults_run == 0)
            fail("no fault was run");
        if (faults_missed > 0)
            fail("a fault that the ATPG counts as detected passed every compare");
        $display("fault sim: PASS");
    endtask

endmodule
