// Cost bank

module ora_cost_bank #(
  parameter int WORDS_PER_ROW = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_start,
  input  logic        fill_write,
  input  logic        fill_first,
  input  logic [10:0] fill_cost,

  input  logic        read_start,
  input  logic [5:0]  read_row,

  output logic        word_reading,
  output logic        word_arriving,
  output logic [10:0] cost_word
);

  localparam logic [2:0] LAST_WORD = 3'(WORDS_PER_ROW - 1);

  logic        access;
  logic        writing;
  logic [5:0]  row_address;
  logic [2:0]  word_address;
  logic [8:0]  address;
  logic        last_word;
  logic        row_load;
  logic        row_clock;
  logic [15:0] write_data;
  logic [15:0] read_data;
  logic        write_clock;
  logic        capture_clock;

  // Step through the words of a row
  assign word_reading = access & !writing;
  assign last_word = (word_address == LAST_WORD);
  assign address = {row_address, word_address};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      writing <= 1'b0;
      word_address <= 3'd0;
      word_arriving <= 1'b0;
    end else begin
      access <= read_start | fill_write | (access & !writing & !last_word);
      writing <= fill_write;
      word_arriving <= word_reading;

      // Every row ends on its last word, so a new row starts at word zero
      if (fill_start) begin
        word_address <= 3'd0;
      end else if (access) begin
        word_address <= last_word ? 3'd0 : word_address + 3'd1;
      end
    end
  end

  // Load the row straight from the solver's register, for a read and for each filled row
  assign row_load = read_start | (fill_write & fill_first);

  ora_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (row_load),
    .scan_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_address <= 6'd0;
    end else begin
      row_address <= read_row;
    end
  end

  // Hold fill data
  ora_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (fill_write),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 16'd0;
    end else begin
      write_data <= {5'd0, fill_cost};
    end
  end

  ora_sram_1p_512x16 u_memory (
    .clk          (clk),
    .enable       (access),
    .write_enable (writing),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // Capture the cost at the macro pins
  ora_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (word_arriving),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  // Costs stay below 2048, so the five upper bits are never written with ones
  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      cost_word <= 11'd0;
    end else begin
      cost_word <= read_data[10:0];
    end
  end

endmodule
