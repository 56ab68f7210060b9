// Reference of compaction and assignment

package ora_tb_reference;

  localparam int MAX_SIZE = 64;
  localparam int INFINITY = 32'h3fff_ffff;

  // squared distance between two sites
  function automatic int site_distance(input int first, input int second);
    int row_delta;
    int column_delta;
    row_delta = first / 32 - second / 32;
    column_delta = first % 32 - second % 32;
    return row_delta * row_delta + column_delta * column_delta;
  endfunction

  // readable form of a move descriptor
  function automatic string describe_move(input logic [31:0] descriptor);
    return $sformatf("{last %0d, cost %0d, (%0d,%0d) -> (%0d,%0d)}", descriptor[31], descriptor[30:20],
                     descriptor[19:15], descriptor[14:10], descriptor[9:5], descriptor[4:0]);
  endfunction

  class assignment;

    // inputs
    bit [31:0] occupancy [32];
    bit [31:0] targets [32];
    logic [31:0] window;
    int size;

    // compaction results
    int source_count;
    int target_count;
    bit source_overflow;
    bit target_overflow;
    bit rows_are_sources;
    int source_sites [MAX_SIZE];
    int target_sites [MAX_SIZE];
    int row_count;
    int column_count;
    int row_sites [MAX_SIZE];
    int column_sites [MAX_SIZE];

    // solve results
    int column_of_row [MAX_SIZE];
    int total_cost;
    int row_steps;
    logic [31:0] descriptors [MAX_SIZE];
    string certificate_error;

    function new();
      size = MAX_SIZE;
      window = 32'h1f00_1f00;
      for (int row = 0; row < 32; row++) begin
        occupancy[row] = '0;
        targets[row] = '0;
      end
    endfunction

    // collect sources and targets in raster order
    function void compact();
      int row_min;
      int row_max;
      int column_min;
      int column_max;
      bit loaded;
      bit target;
      bit in_window;
      row_min = int'(window[4:0]);
      row_max = int'(window[12:8]);
      column_min = int'(window[20:16]);
      column_max = int'(window[28:24]);
      source_count = 0;
      target_count = 0;
      source_overflow = 1'b0;
      target_overflow = 1'b0;
      for (int site = 0; site < 1024; site++) begin
        loaded = occupancy[site / 32][site % 32];
        target = targets[site / 32][site % 32];
        in_window = site / 32 >= row_min && site / 32 <= row_max && site % 32 >= column_min && site % 32 <= column_max;
        if (loaded && in_window && !target) begin
          if (source_count < size) begin
            source_sites[source_count] = site;
            source_count++;
          end else begin
            source_overflow = 1'b1;
          end
        end
        if (target && !loaded) begin
          if (target_count < size) begin
            target_sites[target_count] = site;
            target_count++;
          end else begin
            target_overflow = 1'b1;
          end
        end
      end

      // choose the shorter list as rows
      rows_are_sources = source_count <= target_count;
      row_count = rows_are_sources ? source_count : target_count;
      column_count = rows_are_sources ? target_count : source_count;
      for (int index = 0; index < MAX_SIZE; index++) begin
        row_sites[index] = rows_are_sources ? source_sites[index] : target_sites[index];
        column_sites[index] = rows_are_sources ? target_sites[index] : source_sites[index];
      end
    endfunction

    function int cost(input int row, input int column);
      return site_distance(row_sites[row], column_sites[column]);
    endfunction

    // shortest augmenting path with potentials, rows in list order
    function void find_pairs();
      int row_potential [MAX_SIZE + 1];
      int column_potential [MAX_SIZE + 1];
      int row_of_column [MAX_SIZE + 1];
      int way [MAX_SIZE + 1];
      int distance [MAX_SIZE + 1];
      bit used [MAX_SIZE + 1];
      int current_column;
      int next_column;
      int scanned_row;
      int delta;
      int reduced;
      int dual_total;

      for (int column = 0; column <= MAX_SIZE; column++) begin
        row_potential[column] = 0;
        column_potential[column] = 0;
        row_of_column[column] = 0;
        way[column] = 0;
      end
      row_steps = 0;

      for (int row = 1; row <= row_count; row++) begin
        row_of_column[0] = row;
        current_column = 0;
        for (int column = 0; column <= column_count; column++) begin
          distance[column] = INFINITY;
          used[column] = 1'b0;
        end

        // grow the tree one row step at a time
        do begin
          used[current_column] = 1'b1;
          scanned_row = row_of_column[current_column];
          delta = INFINITY;
          next_column = 0;
          row_steps++;
          for (int column = 1; column <= column_count; column++) begin
            if (!used[column]) begin
              reduced = cost(scanned_row - 1, column - 1) - row_potential[scanned_row] - column_potential[column];

              // only a strictly smaller distance replaces the stored one
              if (reduced < distance[column]) begin
                distance[column] = reduced;
                way[column] = current_column;
              end

              // the lowest column wins among equal minima
              if (distance[column] < delta) begin
                delta = distance[column];
                next_column = column;
              end
            end
          end
          for (int column = 0; column <= column_count; column++) begin
            if (used[column]) begin
              row_potential[row_of_column[column]] += delta;
              column_potential[column] -= delta;
            end else begin
              distance[column] -= delta;
            end
          end
          current_column = next_column;
        end while (row_of_column[current_column] != 0);

        // augment along the path
        do begin
          next_column = way[current_column];
          row_of_column[current_column] = row_of_column[next_column];
          current_column = next_column;
        end while (current_column != 0);
      end

      for (int index = 0; index < MAX_SIZE; index++) begin
        column_of_row[index] = -1;
      end
      for (int column = 1; column <= column_count; column++) begin
        if (row_of_column[column] != 0) begin
          column_of_row[row_of_column[column] - 1] = column - 1;
        end
      end

      // check optimality by the dual certificate
      certificate_error = "";
      total_cost = 0;
      dual_total = 0;
      for (int row = 1; row <= row_count; row++) begin
        if (column_of_row[row - 1] < 0) begin
          certificate_error = $sformatf("row %0d has no column", row - 1);
        end else begin
          total_cost += cost(row - 1, column_of_row[row - 1]);
        end
        dual_total += row_potential[row];
        for (int column = 1; column <= column_count; column++) begin
          reduced = cost(row - 1, column - 1) - row_potential[row] - column_potential[column];
          if (reduced < 0) begin
            certificate_error = $sformatf("reduced cost %0d at row %0d column %0d", reduced, row - 1, column - 1);
          end
          if (row_of_column[column] == row && reduced != 0) begin
            certificate_error = $sformatf("assigned pair (%0d,%0d) is not tight", row - 1, column - 1);
          end
        end
      end
      for (int column = 1; column <= column_count; column++) begin
        dual_total += column_potential[column];
        if (column_potential[column] > 0 || (row_of_column[column] == 0 && column_potential[column] != 0)) begin
          certificate_error = $sformatf("column %0d potential %0d breaks the dual", column - 1, column_potential[column]);
        end
      end
      if (certificate_error == "" && dual_total != total_cost) begin
        certificate_error = $sformatf("primal %0d and dual %0d differ", total_cost, dual_total);
      end
    endfunction

    // descriptors in row order
    function void describe();
      int source;
      int target;
      int pair_cost;
      for (int index = 0; index < MAX_SIZE; index++) begin
        descriptors[index] = '0;
      end
      for (int row = 0; row < row_count; row++) begin
        source = rows_are_sources ? row_sites[row] : column_sites[column_of_row[row]];
        target = rows_are_sources ? column_sites[column_of_row[row]] : row_sites[row];
        pair_cost = site_distance(source, target);
        descriptors[row] = {row == row_count - 1, pair_cost[10:0], 5'(source / 32), 5'(source % 32),
                            5'(target / 32), 5'(target % 32)};
      end
    endfunction

    function void run();
      compact();
      find_pairs();
      describe();
    endfunction

    // RESULT register layout
    function logic [23:0] result_word();
      return {rows_are_sources, 7'(row_count), 1'b0, 7'(target_count), 1'b0, 7'(source_count)};
    endfunction

  endclass

endpackage
