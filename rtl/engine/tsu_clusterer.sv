// Clusters the hits of one layer and writes the records in key order into the buffer being loaded.
module tsu_clusterer (
    input  logic        clk,
    input  logic        rst,
    input  logic        word_valid,
    input  logic        word_last,
    input  logic        word_empty,
    input  logic        word_drop,
    input  logic [3:0]  word_tot,
    input  logic [11:0] word_z,
    input  logic [12:0] word_phi,
    input  logic [3:0]  tot_threshold,
    output logic        load_buffer,          // buffer taking this lane's words, 0 for A
    output logic [1:0]  write_enable,         // one per buffer
    output logic [5:0]  write_address,
    output logic [27:0] write_data,
    output logic        close_valid,
    output logic        close_buffer,
    output logic [6:0]  close_count,
    output logic        close_truncated,
    output logic        close_dropped
);

    localparam int PLACES = 4;
    localparam int STORE_DEPTH = 4;
    localparam int PAIRS = PLACES * (PLACES - 1) / 2;

    // Pair (i, j) with i < j in the age and order vectors.
    function automatic int pair(int i, int j);
        return i * (2 * PLACES - i - 1) / 2 + (j - i - 1);
    endfunction

    // PLACES
    // The z bounds are kept one row out (least z - 1, greatest z + 1) so that the join test
    // compares the hit directly. A place is open while recent is set: its last phi is the
    // column of the previous hit (current) or the one before.
    logic [PLACES - 1:0] occupied;
    logic [PLACES - 1:0] current;
    logic [PLACES - 1:0] recent;
    logic [PLACES - 1:0] multi;
    logic [12:0]         least_phi [PLACES];
    logic [13:0]         phi2 [PLACES];
    logic signed [12:0]  z_low [PLACES];
    logic [12:0]         z_high [PLACES];
    logic [12:0]         z2 [PLACES];
    logic [PAIRS - 1:0]  older;               // the lower place of the pair is the older

    logic [12:0] column;                      // phi of the previous hit
    logic [12:0] column_next;
    logic        ending;                      // the crossing's last word is in, records drain
    logic        close_sent;
    logic        flush_buffer;
    logic        truncated;
    logic        dropped;
    logic [6:0]  written;

    // HIT
    logic               hit;
    logic               same_column;
    logic               next_column;
    logic [12:0]        z_word;
    logic signed [12:0] z_below;
    logic [12:0]        z_above;

    assign hit = word_valid & ~word_empty & (word_tot >= tot_threshold);
    assign same_column = word_phi == column;
    assign next_column = word_phi == column_next;
    assign z_word = {1'b0, word_z};
    assign z_below = $signed(z_word) - 13'sd1;
    assign z_above = z_word + 13'd1;

    // OPEN, CLOSING AND CLOSED PLACES
    logic [PLACES - 1:0] live;
    logic [PLACES - 1:0] dead;
    logic [PLACES - 1:0] dying;
    logic [PLACES - 1:0] keep;

    always_comb begin
        for (int i = 0; i < PLACES; i++) begin
            live[i] = occupied[i] & recent[i] & ~ending;
            dead[i] = occupied[i] & ~live[i];
            dying[i] = live[i] & hit & ~(same_column | (next_column & current[i]));
            keep[i] = live[i] & ~dying[i];
        end
    end

    // JOIN TEST
    logic [PLACES - 1:0] match;
    logic [PLACES - 1:0] extends_low;
    logic [PLACES - 1:0] extends_high;
    logic [PLACES - 1:0] target;
    logic                merge;

    always_comb begin
        for (int i = 0; i < PLACES; i++) begin
            match[i] = hit & keep[i] & ($signed(z_word) >= z_low[i]) & (z_word <= z_high[i]);
            extends_low[i] = $signed(z_word) == z_low[i];
            extends_high[i] = z_word == z_high[i];
        end
    end

    assign merge = (match & (match - PLACES'(1))) != '0;

    // The older of two matching places keeps the merged cluster.
    always_comb begin
        for (int i = 0; i < PLACES; i++) begin
            target[i] = match[i];
            for (int j = 0; j < PLACES; j++) begin
                if (j < i && match[j] && older[pair(j, i)]) begin
                    target[i] = 1'b0;
                end
                if (j > i && match[j] && !older[pair(i, j)]) begin
                    target[i] = 1'b0;
                end
            end
        end
    end

    // MERGED BOUNDS
    // In a merge the hit lies in the one-row gap, so the place that the hit extends downwards
    // is the upper one and takes the other's low bound, and the reverse for the high bound.
    logic signed [12:0] other_low [PLACES];
    logic [12:0]        other_high [PLACES];
    logic signed [12:0] new_low [PLACES];
    logic [12:0]        new_high [PLACES];

    always_comb begin
        for (int i = 0; i < PLACES; i++) begin
            other_low[i] = '0;
            other_high[i] = '0;
            for (int j = 0; j < PLACES; j++) begin
                if (j != i) begin
                    other_low[i] = other_low[i] | ({13{match[j]}} & z_low[j]);
                    other_high[i] = other_high[i] | ({13{match[j]}} & z_high[j]);
                end
            end
            new_low[i] = extends_low[i] ? (merge ? other_low[i] : z_below) : z_low[i];
            new_high[i] = extends_high[i] ? (merge ? other_high[i] : z_above) : z_high[i];
        end
    end

    // KEY ORDER OF THE PLACES
    // A closed place keeps its key, and so does one that this hit closes, so only those are
    // ranked here. Equal keys go by place index.
    logic [27:0]         key [PLACES];
    logic [PLACES - 1:0] ahead [PLACES];      // ahead[i][j]: place i goes before place j
    logic [PLACES - 1:0] phi2_below [PLACES]; // phi2_below[i][j]: phi2 of i below phi2 of j
    logic [PLACES - 1:0] first_closed;
    logic [PLACES - 1:0] closing;            // closed, or closed by this cycle's hit

    logic [PAIRS - 1:0] pair_phi2_below;     // the lower place's phi2 lies below the other's
    logic [PAIRS - 1:0] pair_phi2_equal;
    logic [PAIRS - 1:0] pair_rest_below;     // the same for z2 and multi
    logic [PAIRS - 1:0] pair_rest_equal;

    always_comb begin
        for (int i = 0; i < PLACES; i++) begin
            key[i] = {phi2[i], z2[i], multi[i]};
        end
        for (int i = 0; i < PLACES; i++) begin
            for (int j = i + 1; j < PLACES; j++) begin
                pair_phi2_below[pair(i, j)] = phi2[i] < phi2[j];
                pair_phi2_equal[pair(i, j)] = phi2[i] == phi2[j];
                pair_rest_below[pair(i, j)] = key[i][13:0] < key[j][13:0];
                pair_rest_equal[pair(i, j)] = key[i][13:0] == key[j][13:0];
            end
        end
        for (int i = 0; i < PLACES; i++) begin
            ahead[i][i] = 1'b1;
            phi2_below[i][i] = 1'b0;
            for (int j = i + 1; j < PLACES; j++) begin
                ahead[i][j] = pair_phi2_below[pair(i, j)] | (pair_phi2_equal[pair(i, j)] & (pair_rest_below[pair(i, j)] | pair_rest_equal[pair(i, j)]));
                ahead[j][i] = ~ahead[i][j];
                phi2_below[i][j] = pair_phi2_below[pair(i, j)];
                phi2_below[j][i] = ~pair_phi2_below[pair(i, j)] & ~pair_phi2_equal[pair(i, j)];
            end
        end
        for (int i = 0; i < PLACES; i++) begin
            closing[i] = dead[i] | dying[i];
        end
        for (int i = 0; i < PLACES; i++) begin
            first_closed[i] = closing[i];
            for (int j = 0; j < PLACES; j++) begin
                if (j != i && closing[j] && !ahead[i][j]) begin
                    first_closed[i] = 1'b0;
                end
            end
        end
    end

    // WRITE-OUT
    // The next record is the smaller of the store's head and the first closed place, and it
    // goes out only below the bound of every place that stays open through this cycle's hit.
    logic [27:0] closed_record;
    logic        closed_clear;               // the first closed place lies below every open bound
    logic        head_clear;
    logic        have_closed;
    logic        have_head;
    logic        closed_first;
    logic        write_closed;
    logic        write_head;
    logic        insert;
    logic        write_record;
    logic [27:0] record;
    logic [PLACES - 1:0] leave;

    logic [27:0] head;
    logic [2:0]  stored;
    logic        candidate_first;

    logic [PLACES - 1:0] below_open;         // place i lies below the bound of every open place

    always_comb begin
        closed_record = '0;
        closed_clear = 1'b0;
        head_clear = 1'b1;
        for (int i = 0; i < PLACES; i++) begin
            below_open[i] = 1'b1;
            for (int j = 0; j < PLACES; j++) begin
                if (j != i && keep[j] && !phi2_below[i][j]) begin
                    below_open[i] = 1'b0;
                end
            end
            closed_record = closed_record | ({28{first_closed[i]}} & {multi[i], z2[i], phi2[i]});
            closed_clear = closed_clear | (first_closed[i] & below_open[i]);
            if (keep[i] && !(head[13:0] < phi2[i])) begin
                head_clear = 1'b0;
            end
        end
    end

    assign have_closed = closing != '0;
    assign have_head = stored != '0;
    assign closed_first = have_closed & candidate_first;
    assign write_closed = closed_first & closed_clear;
    assign write_head = have_head & ~closed_first & head_clear;
    assign insert = have_closed & ~write_closed & ((int'(stored) < STORE_DEPTH) | write_head);
    assign leave = first_closed & {PLACES{write_closed | insert}};
    assign write_record = write_closed | write_head;
    assign record = write_closed ? closed_record : head;

    tsu_cluster_store #(
        .DEPTH (STORE_DEPTH)
    ) u_store (
        .clk             (clk),
        .rst             (rst),
        .candidate       (closed_record),
        .insert          (insert),
        .pop             (write_head),
        .head            (head),
        .count           (stored),
        .candidate_first (candidate_first)
    );

    // PLACE FOR A NEW CLUSTER
    // A place whose closed cluster leaves in this cycle is free for the hit.
    logic [PLACES - 1:0] free;
    logic [PLACES - 1:0] allocate;
    logic                need_place;
    logic                lost;

    assign need_place = hit & (match == '0);
    assign free = ~occupied | leave;

    always_comb begin
        allocate = '0;
        for (int i = PLACES - 1; i >= 0; i--) begin
            if (free[i]) begin
                allocate = '0;
                allocate[i] = need_place;
            end
        end
    end

    assign lost = need_place & (free == '0);

    // PLACE UPDATE
    always_ff @(posedge clk) begin
        for (int i = 0; i < PLACES; i++) begin
            if (allocate[i]) begin
                least_phi[i] <= word_phi;
                phi2[i] <= {word_phi, 1'b0};
                z_low[i] <= z_below;
                z_high[i] <= z_above;
                z2[i] <= {word_z, 1'b0};
                multi[i] <= 1'b0;
            end else if (target[i]) begin
                phi2[i] <= {1'b0, least_phi[i]} + {1'b0, word_phi};
                z_low[i] <= new_low[i];
                z_high[i] <= new_high[i];
                z2[i] <= new_high[i] + new_low[i];
                multi[i] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            occupied <= '0;
            current <= '0;
            recent <= '0;
            older <= '0;
        end else begin
            for (int i = 0; i < PLACES; i++) begin
                if (allocate[i] || target[i]) begin
                    occupied[i] <= 1'b1;
                    current[i] <= 1'b1;
                    recent[i] <= 1'b1;
                end else begin
                    if (match[i] || leave[i]) begin
                        occupied[i] <= 1'b0;
                    end
                    if (hit && !same_column) begin
                        recent[i] <= next_column & current[i];
                        current[i] <= 1'b0;
                    end
                end
            end
            for (int i = 0; i < PLACES; i++) begin
                for (int j = i + 1; j < PLACES; j++) begin
                    if (allocate[j]) begin
                        older[pair(i, j)] <= 1'b1;
                    end else if (allocate[i]) begin
                        older[pair(i, j)] <= 1'b0;
                    end
                end
            end
        end
    end

    // COLUMN
    // A lost hit still moves the column.
    always_ff @(posedge clk) begin
        if (hit) begin
            column <= word_phi;
            column_next <= word_phi + 13'd1;
        end
    end

    // CROSSING END
    // Once the last word is in, every place is closed and one record goes out each cycle. The
    // lane closes with its second-to-last write, because the list RAM stays with the loader for
    // one cycle after the buffer control sees the close.
    logic [3:0] pending;
    logic [7:0] total;
    logic       close_now;
    logic       finish;
    logic       write_buffer;

    assign pending = 4'($countones(occupied)) + {1'b0, stored};
    assign total = {1'b0, written} + {4'd0, pending};
    assign close_now = ending & ~close_sent & (pending <= 4'd2);
    assign finish = ending & (pending <= 4'd1);
    assign write_buffer = ending ? flush_buffer : load_buffer;

    always_ff @(posedge clk) begin
        if (rst) begin
            ending <= 1'b0;
            close_sent <= 1'b0;
            flush_buffer <= 1'b0;
            load_buffer <= 1'b0;
        end else begin
            if (word_valid && word_last) begin
                ending <= 1'b1;
                flush_buffer <= load_buffer;
                load_buffer <= ~load_buffer;
            end else if (finish) begin
                ending <= 1'b0;
            end
            close_sent <= (close_sent | close_now) & ~finish;
        end
    end

    // RECORD COUNT AND FLAGS
    always_ff @(posedge clk) begin
        if (rst) begin
            written <= '0;
            truncated <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (finish) begin
                written <= '0;
                truncated <= lost;
                dropped <= word_valid & word_drop;
            end else begin
                if (write_record && !written[6]) begin
                    written <= written + 7'd1;
                end
                truncated <= truncated | lost | (write_record & written[6]);
                dropped <= dropped | (word_valid & word_drop);
            end
        end
    end

    // LIST WRITE
    always_ff @(posedge clk) begin
        if (rst) begin
            write_enable <= '0;
            close_valid <= 1'b0;
        end else begin
            write_enable[0] <= write_record & ~written[6] & ~write_buffer;
            write_enable[1] <= write_record & ~written[6] & write_buffer;
            close_valid <= close_now;
        end
    end

    always_ff @(posedge clk) begin
        write_address <= written[5:0];
        write_data <= record;
        close_buffer <= flush_buffer;
        close_count <= (total > 8'd64) ? 7'd64 : total[6:0];
        close_truncated <= truncated | (total > 8'd64);
        close_dropped <= dropped;
    end

    at_most_two_joins : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        $countones(match) <= 2);
    // The next crossing's first word may arrive with the drain's last write. Every place counts
    // as closed while ending is set, so its hit never holds that record back, and the record
    // still goes to flush_buffer.
    word_only_at_last_drain_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        word_valid |-> !(ending && pending > 4'd1));

endmodule
