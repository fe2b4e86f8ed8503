// Receiver settings for the four-state run

module xcheck_parameters;

    // Qualify a returning link for 0.2 ms instead of 2 ms. The run goes through two
    // qualifications, and Icarus takes about half an hour for each at the full length.
    defparam top.core.receiver.QUALIFY_CLOCKS = 14_850;

endmodule
